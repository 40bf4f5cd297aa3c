#!/usr/bin/env python3
"""Holds the routed design to what CI needs: no router DRC marker, no unrouted net, no antenna
violation, no unconstrained endpoint, and no negative setup or hold slack that signoff/pending
does not list."""
import fnmatch
import re
import sys
import tomllib

reports, pending, config = sys.argv[1], sys.argv[2], sys.argv[3]


def allowed(path):
    # [[allow]] entries of a sign-off configuration and of the files that it includes
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    entries = list(data.get("allow", []))
    for name in [included] if isinstance(included, str) else included:
        entries += allowed(name)
    return entries


unread = [name for entry in allowed(config) if entry["what"] == "unread_input" for name in entry["names"]]
rows = [line.split()[0] for line in open(pending) if line.strip() and not line.startswith("#")]


def listed(item):
    return [row for row in rows if fnmatch.fnmatch(item, row) or fnmatch.fnmatch(item, row + ":*")]


def read(name):
    try:
        return open(f"{reports}/{name}").read()
    except OSError as error:
        sys.exit(f"check_route: cannot read {name}: {error.strerror}")


def figure(text, pattern, name):
    found = re.search(pattern, text)
    if not found:
        sys.exit(f"check_route: no {name} in the reports")
    return found.group(1)


failures = []
results = []

slacks = read("eco_wns.rpt")
for kind, side in (("setup", "max"), ("hold", "min")):
    slack = float(figure(slacks, rf"worst slack {side} (-?[0-9.]+)", f"{kind} slack"))
    item = f"rybnikon_trk:slack:{kind}/func/*"
    if slack >= 0:
        results.append(f"{kind} slack {slack:.3f} ns, met")
    elif listed(item):
        results.append(f"{kind} slack {slack:.3f} ns, open under {listed(item)[0]}")
    else:
        failures.append(f"{kind} slack {slack:.3f} ns, and {item} is not pending")

checks = read("final_checks.rpt")
for name, item in (("unrouted nets", "rybnikon_trk:routing:opens"), ("antenna nets", "rybnikon_trk:antenna:*"),
                   ("name clashes", "rybnikon_trk:structure:*")):
    count = int(figure(checks, rf"(?m)^{name} (\d+)$", name))
    if count == 0:
        results.append(f"{name} 0")
    elif listed(item):
        results.append(f"{name} {count}, open under {listed(item)[0]}")
    else:
        failures.append(f"{name} {count}, and {item} is not pending")

markers = sum(len(re.findall(r"(?m)^\s*violation type", read(name))) for name in ("final_drc.rpt", "eco_clock_drc.rpt", "eco_drc.rpt"))
if markers == 0:
    results.append("router DRC markers 0")
elif listed("rybnikon_trk:routing:rules/*"):
    results.append(f"router DRC markers {markers}, open")
else:
    failures.append(f"router DRC markers {markers}, and rybnikon_trk:routing:rules is not pending")

# Inputs that the interface leaves unread have no load, and the timer lists them as endpoints
unconstrained = read("final_unconstrained.rpt").splitlines()
count = re.search(r"There (?:are|is) (\d+) unconstrained endpoint", "\n".join(unconstrained))
names = [line.strip() for line in unconstrained[1:] if line.strip()]
if unconstrained and count is None:
    failures.append("unconstrained endpoint report not understood")
elif count and int(count.group(1)) != len(names):
    failures.append("unconstrained endpoint report lists fewer names than its count")
else:
    left = [name for name in names if name not in unread]
    if left:
        failures.append(f"{len(left)} unconstrained endpoints: {' '.join(left[:5])}")
    else:
        results.append(f"unconstrained endpoints 0 ({len(names)} unread inputs of the interface left out)")

for line in results:
    print(f"check_route: {line}")
for line in failures:
    print(f"check_route: FAIL {line}")
sys.exit(1 if failures else 0)
