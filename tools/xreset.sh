#!/bin/sh
# Reset from X in Poppy: tools/xreset.sh rtl [ROOT] | tools/xreset.sh netlist FILE
set -eu
cd "$(dirname "$0")/.."
project=$(pwd)

target=${1:?usage: tools/xreset.sh rtl [ROOT] | netlist FILE}
seed=${XRESET_SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=${XRESET_BUILD:-build/xreset}/$target
mkdir -p "$work"
files=$work/files.f

# Kit models: the SRAMs' behavioural core and the cells behind the clock gates
{
    echo "+define+FUNCTIONAL"
    for size in 1024x64 512x32 256x32; do
        echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$files"

# Design
case $target in
    rtl)
        root=$(realpath "${2:-$project}")
        [ -f "$root/design.json" ] || { echo "no design.json in $root" >&2; exit 2; }
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
            "$root/design.json" | sed "s|^|$root/|" >> "$files"
        timing=""
        random="--two-state=random:${XRESET_RANDOM:-} --two-state-module rybnikon_trk"
        ;;
    netlist)
        netlist=$(realpath "${2:?netlist file missing}")
        echo "$netlist" >> "$files"
        timing="-nospecify"
        random="-initreg random:${XRESET_RANDOM:-}"
        ;;
    *)
        echo "unknown target $target (rtl or netlist)" >&2
        exit 2
        ;;
esac
echo "$project/tb/xreset/rybnikon_xreset_tb.sv" >> "$files"

# A random start replaces X in the design's state. In a netlist the flops keep their
# state in the cells' tables, which only -initreg reaches, and the SRAMs stay X because
# -initreg and --two-state exclude each other. The pins are made known before the
# reset, since a pin that is X reads as 0 in two states (the design would sit in reset
# from time 0) and spreads X over the random state in four.
start=""
if [ -n "${XRESET_RANDOM:-}" ]; then
    start="$random +known_pins_first"
fi

log=$work/sim.log
status=0
# shellcheck disable=SC2086
timeout "${XRESET_TIMEOUT:-900}" poppy sim -f "$files" --top rybnikon_xreset_tb --seed "$seed" \
    --threads 2 --build-threads 2 --timescale 1ns/1ps $timing $start ${XRESET_PLUSARGS:-} > "$log" 2>&1 || status=$?

# The testbench's own lines, or the end of the log when it never reached a verdict
if grep -q '^XRESET' "$log"; then
    grep -E '^(ERROR [0-9]|checked|  [0-9]+ x |at the end|XRESET|[0-9.]+ ns:)' "$log" | head -40
else
    tail -n 20 "$log"
fi
if [ $status -ne 0 ] || ! grep -q '^XRESET PASS' "$log"; then
    echo "reset check failed on $target (exit $status), see $log"
    exit 1
fi
echo "reset check passed on $target"
