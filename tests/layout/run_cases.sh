#!/bin/bash
# Builds the small layouts and holds the rule and clock checks to the verdict expected of each
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/layout_tests}
mkdir -p "$out"
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command exits with STATUS and prints a line matching PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    local log="$out/$name.log"
    "$@" > "$log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -qE -- "$pattern" "$log"; then
        passed=$((passed + 1))
        echo "ok      $name"
    else
        failed=$((failed + 1))
        echo "WRONG   $name: exit $actual, wanted $status and /$pattern/ (see $log)"
    fi
}

for case in clean trunk_metal2 padding reserved reserved_macro no_wires no_clock no_tree; do
    if ! CASE=$case OUT=$out openroad -exit -no_init tests/layout/make_case.tcl > "$out/make_$case.log" 2>&1; then
        echo "cannot build the $case layout (see $out/make_$case.log)"
        exit 1
    fi
done

# Rules
rules() { env DEF="$1" openroad -exit -no_init scripts/check_rules.tcl; }
expect rules_clean 0 '^PASS padding 0 .*sg13g2_fill_1 1' rules "$out/clean.def"
expect rules_trunk_metal2 1 '^FAIL clock_trunk_layers 2 ' rules "$out/trunk_metal2.def"
expect rules_padding 1 '^FAIL padding 1 ' rules "$out/padding.def"
expect rules_reserved 1 '^FAIL reserved_tracks 5 \(in the logic area 5 and over macros on free tracks 0,.*tracks the macro covers 1 routed' rules "$out/reserved.def"
expect rules_reserved_patch 1 '^     q0: patch \(48\.36 49\.90\) \(49\.06 50\.10\)' rules "$out/reserved.def"
expect rules_reserved_macro 1 '^FAIL reserved_tracks 1 \(in the logic area 0 and over macros on free tracks 1,' rules "$out/reserved_macro.def"
expect rules_reserved_macro_line 1 '^     q0: segment \(180\.86 79\.90\) \(181\.06 90\.10\) over a macro$' rules "$out/reserved_macro.def"
expect blockages_over_macro 0 'carried across macros on 7 tracks they leave free' cat "$out/make_reserved_macro.log"
expect rules_no_wires 1 'cannot run: no net in the DEF has a routed wire' rules "$out/no_wires.def"
expect rules_no_clock 1 'cannot run: no net on port clk' rules "$out/no_clock.def"
expect rules_no_def 2 'cannot run, no readable DEF' rules "$out/missing.def"

# Clock
clock() { env DEF="$1" SDC=tests/layout/mini.sdc "${@:2}" openroad -exit -no_init scripts/check_clock.tcl; }
spefs=(SPEF_SLOW="$out/clean.spef" SPEF_TYP="$out/clean.spef" SPEF_FAST="$out/clean.spef")
expect clock_clean 0 '^check_clock: every corner' clock "$out/clean.def" "${spefs[@]}"
expect clock_skew_limit 1 '^     skew 0.066 ns over the limit of 0.02 ns' clock "$out/clean.def" CORNER=slow SKEW_LIMIT=0.02 "${spefs[@]}"
expect clock_insertion_limit 1 '^     insertion 0.136 ns over the limit of 0.05 ns' clock "$out/clean.def" CORNER=fast INSERTION_LIMIT=0.05 "${spefs[@]}"
expect clock_no_spef 2 'no SPEF given in SPEF_TYP or SPEF' clock "$out/clean.def" CORNER=typ
expect clock_estimate 0 '^PASS slow \(estimate\) clk: ' clock "$out/clean.def" CORNER=slow ESTIMATE=1
expect clock_no_tree 1 'no clock tree' clock "$out/no_tree.def" CORNER=slow SPEF_SLOW="$out/no_tree.spef"
expect clock_no_def 2 'cannot run, no readable DEF' clock "$out/missing.def" CORNER=slow "${spefs[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
