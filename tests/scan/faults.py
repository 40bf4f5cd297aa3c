#!/usr/bin/env python3
"""Faulty copies of a netlist, each of which the scan shift check must reject."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
CHECK = os.path.join(REPO, "scripts", "scan_shift.py")
sys.path.insert(0, os.path.dirname(CHECK))
import scan_shift  # noqa: E402


class Editor:
    """Text edits of single pins and scan outputs of a flat netlist."""

    def __init__(self, text):
        self.text = text
        self.extra = []

    def span(self, instance):
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)
        escaped = instance if plain else "\\" + instance
        match = re.search(r"(?<=\s)" + re.escape(escaped) + r"\s+\(", self.text)
        if not match:
            raise SystemExit(f"instance {instance} not found in the netlist text")
        return match.start(), self.text.index(");", match.end()) + 2

    def pin(self, instance, pin):
        start, end = self.span(instance)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not match:
            raise SystemExit(f"{instance} has no pin {pin} in the netlist text")
        return match.group(1)

    def connect(self, instance, pin, expression):
        start, end = self.span(instance)
        statement, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({expression})",
                                   self.text[start:end])
        if count != 1:
            raise SystemExit(f"{instance} has no pin {pin} in the netlist text")
        self.text = self.text[:start] + statement + self.text[end:]

    def take_scan_out(self, bit):
        """Frees scan_out[bit] from its driver and returns the expression that drove it."""
        port = re.escape(f"scan_out[{bit}]")
        match = re.search(r"^\s*assign\s+" + port + r"\s*=\s*(.*?)\s*;\s*$", self.text, re.M)
        if match:
            self.text = self.text[:match.start()] + self.text[match.end():]
            return match.group(1) + " "
        tail = f"fault_tail_{bit}"
        self.text, count = re.subn(r"\(\s*" + port + r"\s*\)", f"({tail})", self.text)
        if count != 1:
            raise SystemExit(f"scan_out[{bit}] is not driven by an assign or a single pin")
        return tail

    def drive_scan_out(self, bit, expression):
        self.extra.append(f" assign scan_out[{bit}] = {expression};")

    def result(self):
        end = self.text.rindex("endmodule")
        return self.text[:end] + "".join(line + "\n" for line in self.extra) + self.text[end:]


def move_to_end(editor, chains, names, flop, chain):
    """Takes a flop out of its chain and makes it the last flop of another."""
    source = next(c for c, (flops, _) in enumerate(chains) if flop in flops)
    flops = chains[source][0]
    position = flops.index(flop)
    before = editor.pin(names[flop], "SCD")
    if position + 1 < len(flops):
        editor.connect(names[flops[position + 1]], "SCD", before)
    else:
        editor.drive_scan_out(source, editor.take_scan_out(source))
    tail = editor.take_scan_out(chain)
    editor.connect(names[flop], "SCD", tail)
    editor.drive_scan_out(chain, editor.pin(names[flop], "Q"))


def build_faults(netlist_path, settings):
    cells = scan_shift.classify_cells(scan_shift.LIBERTY)
    netlist = scan_shift.Netlist(netlist_path)
    design = scan_shift.Design(netlist, cells)
    names = [name for _, name, _ in netlist.instances]
    chains = []
    for bit in range(len(netlist.port_bits("scan_in"))):
        chains.append(design.trace_chain(f"scan_in[{bit}]", f"scan_out[{bit}]"))
    with open(netlist_path) as handle:
        original = handle.read()
    patterns = scan_shift.tcl_list_setting(settings, "first_stage_patterns")
    pixel_chain = next(c for c, (flops, _) in enumerate(chains)
                       if design.clock_of(flops[0]) == "pix_clk")
    core_chain = next(c for c, (flops, _) in enumerate(chains)
                      if design.clock_of(flops[0]) == "clk")
    first_stage = next(f for f in chains[pixel_chain][0][:-1]
                       if any(p.match(names[f]) for p in patterns))

    def chain_flop(chain, position):
        return names[chains[chain][0][position]]

    faults = []

    def fault(name, expected, edit):
        editor = Editor(original)
        edit(editor)
        faults.append((name, expected, editor.result()))

    def swap(editor):
        first, second = chain_flop(3, 100), chain_flop(4, 100)
        first_net, second_net = editor.pin(first, "SCD"), editor.pin(second, "SCD")
        editor.connect(first, "SCD", second_net)
        editor.connect(second, "SCD", first_net)

    def skip(editor):
        editor.connect(chain_flop(2, 301), "SCD", editor.pin(chain_flop(2, 300), "SCD"))

    fault("swapped_chains", "reaches input scan_in[", swap)
    fault("tied_scan_data", "tied to 1'b0",
          lambda e: e.connect(chain_flop(7, 500), "SCD", "1'b0"))
    fault("skipped_flop", "scan flops on no chain", skip)
    fault("enable_low", "scan enables not from scan_en",
          lambda e: e.connect(chain_flop(5, 300), "SCE", "1'b0"))
    fault("first_stage_last", "ends on the synchronizer first stage",
          lambda e: move_to_end(e, chains, names, first_stage, pixel_chain))
    fault("crossed_domain", "crosses clock domains",
          lambda e: move_to_end(e, chains, names, chains[pixel_chain][0][10], core_chain))
    fault("held_reset", "differs from its pattern",
          lambda e: e.connect(chain_flop(9, 800), "RESET_B", "1'b0"))
    fault("unknown_reset", "X at scan_out[11]",
          lambda e: e.connect(chain_flop(11, 200), "RESET_B", "1'bx"))
    # An extra pin that the cell model lacks, which only the simulator sees
    fault("bad_pin", "the simulator exited with",
          lambda e: e.connect(chain_flop(12, 50), "SCD",
                              e.pin(chain_flop(12, 50), "SCD") + "), .BOGUS(1'b0"))
    return faults


def main():
    if "--" not in sys.argv:
        sys.exit("faults.py: the simulator command follows --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "scan_faults"))
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--only", nargs="*", help="fault names to run")
    options = parser.parse_args(sys.argv[1:split])
    simulate = sys.argv[split + 1:]

    os.makedirs(options.work, exist_ok=True)
    missed = 0
    for name, expected, text in build_faults(options.netlist, options.settings):
        if options.only and name not in options.only:
            continue
        path = os.path.join(options.work, name + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        command = [sys.executable, CHECK, path, "--work", os.path.join(options.work, name),
                   "--settings", options.settings, "--", *simulate]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(options.work, name + ".log"), "w") as handle:
            handle.write(run.stdout)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        caught = run.returncode != 0 and any(expected in line for line in failures)
        missed += not caught
        print(f"{name:<17} exit {run.returncode}  {'caught' if caught else 'MISSED'}")
        for line in failures[:3]:
            print(f"    {line}")
    print("every fault caught" if not missed else f"{missed} faults missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
