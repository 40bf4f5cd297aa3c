#!/bin/bash
# GDS merge on a routed DEF and on faulty copies of it: tests/handoff/merge_faults.sh DEF SCRATCH
set -u
def=$1
scratch=$2
python=${PYTHON_EXE:-python3}
merge="$python $(dirname "$0")/../../scripts/gds_merge.py"
map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
mkdir -p "$scratch"
passed=0
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$scratch/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        passed=$((passed + 1))
        echo "pass: $name ends with $status, as expected"
    else
        failed=$((failed + 1))
        echo "FAIL: $name ends with $status, expected to $want"
    fi
    grep -m 3 '^FAIL' "$scratch/$name.log" | sed 's/^/    /'
}

# The DEF as it is
expect pass original $merge "$def" "$scratch/original.gds"

# A via that no LEF defines, as when the technology LEF is not found
via=$(grep -o -m 1 'Via1_[A-Za-z_]*' "$def")
sed "0,/ $via\$/s// ${via}_unknown/" "$def" > "$scratch/unknown_via.def"
expect fail unknown_via $merge "$scratch/unknown_via.def" "$scratch/unknown_via.gds"

# A component whose master has no layout in the kit
sed '0,/ sg13g2_inv_1 + /s// sg13g2_inv_unknown + /' "$def" > "$scratch/unknown_master.def"
expect fail unknown_master $merge "$scratch/unknown_master.def" "$scratch/unknown_master.gds"

# A layer map that drops the Metal3 wires
grep -v '^Metal3 *NET' "$map" > "$scratch/no_metal3.map"
expect fail no_metal3 $merge "$def" "$scratch/no_metal3.gds" --map "$scratch/no_metal3.map"

# A layer map that puts pins on the pin datatype only; the merge must copy them to drawing
sed 's/^\(Metal[0-9]\|TopMetal[12]\)\( *\)NET,SPNET,PIN,LEFPIN,VIA/\1\2NET,SPNET,VIA/' "$map" > "$scratch/pins_apart.map"
expect pass pins_apart $merge "$def" "$scratch/pins_apart.gds" --map "$scratch/pins_apart.map"
copied=$(sed -n 's/^pin shapes copied to their drawing layer: //p' "$scratch/pins_apart.log")
if [ "${copied:-0}" -gt 0 ]; then
    passed=$((passed + 1))
    echo "pass: pins_apart copied $copied pin shapes to their drawing layer"
else
    failed=$((failed + 1))
    echo "FAIL: pins_apart copied no pin shapes"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
