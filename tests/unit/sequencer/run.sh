#!/usr/bin/env bash
# Sequencer unit benches and the lint of the top, under Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out="$repo/build/unit/sequencer"
break_mode=0
tests=()

while [ $# -gt 0 ]; do
    case "$1" in
        --break) break_mode=1 ;;
        --out) shift; out="$1" ;;
        *) tests+=("$1") ;;
    esac
    shift
done

all_tests=(sweep immediate duplicate config backpressure backward late fairness acceptance absence scrub_race urgency close_frames close_frames_full)
if [ ${#tests[@]} -eq 0 ]; then
    tests=(lint "${all_tests[@]}" top_lint)
fi

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

passed=0
failed=0
mkdir -p "$out"

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "pass: $1"
    else
        failed=$((failed + 1))
        echo "FAIL: $1"
    fi
}

# Build one bench for each slot count
build() {
    local contexts=$1
    local dir="$out/contexts_$contexts"
    mkdir -p "$dir"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-IMPLICITSTATIC \
        +define+FUNCTIONAL --x-initial unique --x-assign unique \
        -GCONTEXTS="$contexts" --top-module tb_sequencer \
        --Mdir "$dir/obj" -o tb_sequencer \
        "$here/tb_sequencer.sv" \
        "$repo/rtl/trk_sequencer.sv" \
        "$repo/rtl/trk_sequencer_search.sv" \
        "$repo/rtl/trk_sequencer_results.sv" \
        "$repo/rtl/trk_sram_1024x64.sv" \
        "${sram_models[0]}" "${sram_models[3]}" \
        > "$dir/build.log" 2>&1
}

# A run passes only if its last line says PASS, or FAIL under --break
run_bench() {
    local contexts=$1
    local name=$2
    local seed=$3
    local dir="$out/contexts_$contexts"
    local log="$dir/$name.log"
    local extra=()
    if [ $break_mode -eq 1 ]; then
        log="$dir/${name}_break.log"
        extra=(+break)
    fi
    timeout 600 "$dir/obj/tb_sequencer" +test="$name" +verilator+rand+reset+2 +verilator+seed+"$seed" "${extra[@]}" > "$log" 2>&1
    local last
    last=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
    if [ $break_mode -eq 1 ]; then
        case "$last" in
            "FAIL $name"*) record "$name at $contexts slots fails when broken" pass ;;
            *) record "$name at $contexts slots fails when broken ($log)" fail ;;
        esac
    else
        case "$last" in
            "PASS $name") record "$name at $contexts slots" pass ;;
            *) record "$name at $contexts slots ($log)" fail ;;
        esac
    fi
}

# The sequencer itself is held to every warning
lint_sequencer() {
    local log="$out/sequencer_lint.log"
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module trk_sequencer \
        "$repo/rtl/trk_sequencer.sv" "$repo/rtl/trk_sequencer_search.sv" "$repo/rtl/trk_sequencer_results.sv" \
        > "$log" 2>&1
    if [ $? -eq 0 ] && ! grep -q '%Warning\|%Error' "$log"; then
        record "sequencer lint" pass
    else
        record "sequencer lint ($log)" fail
    fi
}

# The whole top with the kit's cell and SRAM models, at both patch-row counts.
# Any error fails, and so does a warning on the top's own wiring.
lint_top() {
    local sources=("$repo"/rtl/*.sv)
    for rows in 2 3; do
        local log="$out/top_lint_p$rows.log"
        verilator --lint-only --timing -Wall -Wno-fatal -Wno-SPECIFYIGN \
            +define+FUNCTIONAL --top-module rybnikon_trk -GP="$rows" \
            "${cell_models[@]}" "${sram_models[@]}" "${sources[@]}" \
            > "$log" 2>&1
        local status=$?
        if [ $status -eq 0 ] && ! grep -q '^%Error' "$log" \
            && ! grep '^%Warning' "$log" | grep 'rtl/rybnikon_trk.sv' | grep -vq "not used: 'scan_in'"; then
            record "top lint at P = $rows" pass
        else
            record "top lint at P = $rows ($log)" fail
        fi
    done
}

need_bench=0
for name in "${tests[@]}"; do
    [ "$name" != top_lint ] && [ "$name" != lint ] && need_bench=1
done

if [ $need_bench -eq 1 ]; then
    for contexts in 6 7; do
        if ! build "$contexts"; then
            record "build at $contexts slots ($out/contexts_$contexts/build.log)" fail
        fi
    done
fi

seed=1
for name in "${tests[@]}"; do
    if [ "$name" = top_lint ]; then
        [ $break_mode -eq 0 ] && lint_top
        continue
    fi
    if [ "$name" = lint ]; then
        [ $break_mode -eq 0 ] && lint_sequencer
        continue
    fi
    for contexts in 6 7; do
        if [ -x "$out/contexts_$contexts/obj/tb_sequencer" ]; then
            run_bench "$contexts" "$name" "$seed"
        else
            record "$name at $contexts slots (no bench binary)" fail
        fi
    done
    seed=$((seed + 1))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
