#!/bin/sh
# Proves the routed netlist equal to the RTL in functional mode, in two steps:
# tools/eqcheck_routed.sh WORK NETLIST PLACED STAGES P RTL..
# eqcheck pairs no copy of a clock gate with the RTL, so the placed netlist, which has no clock tree
# and no gate copies yet, is proved equal to the RTL, and the routed netlist equal to the placed one
# register by register, with copies of clock gates allowed. Scan is held off and the chain outputs,
# which the RTL ties low, are left out of every side.
set -eu
work=$(realpath -m "$1")
netlist=$(realpath "$2")
placed=$(realpath "$3")
stages=$4
param_p=$5
shift 5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for size in 1024x64 512x32 256x32; do
    libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done

# eqcheck wants real paths and its inputs one folder below its working folder
rm -rf "$work"
mkdir -p "$work/in"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top rybnikon_trk $lib_args -G P=$param_p --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Fill cells out, scan_out an inner wire
strip() {
    sed -e '/^ *sg13g2_fill_[0-9]* /d' \
        -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
        -e '/^    scan_out,$/d' "$1" > "$2"
}
strip "$placed" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rybnikon_trk'
verilog_design2_top: 'rybnikon_trk'
liberty_files: [${lib_list%, }]
mode: settled
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pix_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml

# Placed against routed, register by register
mkdir -p "$work/routed/in"
strip "$work/in/net.v" "$work/routed/in/placed.v"
strip "$netlist" "$work/routed/in/net.v"
cat > "$work/routed/job.yaml" <<JOB
input_paths:
  - ['in/placed.v']
  - ['in/net.v']
verilog_design1_top: 'rybnikon_trk'
verilog_design2_top: 'rybnikon_trk'
liberty_files: [${lib_list%, }]
registers: paired
cloned_gates: allow
clock: ['clk', 'pix_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work/routed"
eqcheck --config job.yaml
