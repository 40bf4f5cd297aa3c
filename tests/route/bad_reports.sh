#!/bin/bash
# The route check must fail on reports with a setup miss, router markers after the finish and the
# clock ECO, and a stray unconstrained endpoint: bash tests/route/bad_reports.sh [WORK]
set -u
work=${1:-build/route_test}
rm -rf "$work"
mkdir -p "$work"
printf 'worst slack max -0.050\ntns max -0.050\nworst slack min 0.010\n' > "$work/eco_wns.rpt"
printf 'unrouted nets 0\nantenna nets 0\nname clashes 0\n' > "$work/final_checks.rpt"
printf 'violation type: Short\n\tsrcs: net:a net:b\n' > "$work/final_drc.rpt"
printf 'violation type: Metal Spacing\n\tsrcs: net:c net:d\n' > "$work/eco_clock_drc.rpt"
: > "$work/eco_drc.rpt"
printf 'Warning: There are 2 unconstrained endpoints.\n  req_data[56]\n  res_ready\n' > "$work/final_unconstrained.rpt"

python3 scripts/check_route.py "$work" signoff/pending signoff/rybnikon_trk.toml > "$work/check.log"
status=$?
cat "$work/check.log"
for expected in "FAIL setup slack -0.050" "FAIL router DRC markers 2" "FAIL 1 unconstrained endpoints: res_ready"; do
    grep -q "$expected" "$work/check.log" || { echo "bad_reports: missing '$expected'"; exit 1; }
done
[ $status -ne 0 ] || { echo "bad_reports: the check passed bad reports"; exit 1; }
echo "bad_reports: the check failed as it should"
