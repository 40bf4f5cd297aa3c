#!/bin/bash
# Build the top-level testbench in Verilator and run the named runs, or all of them

set -u
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
PERIOD_NS=9.259

# BENCH_P builds the design at another P, in a folder of its own
P=${BENCH_P:-2}
if [ "$P" = 2 ]; then
  BUILD=${BENCH_BUILD:-build/bench}
  P_OPTIONS=()
elif [ "$P" = 3 ]; then
  BUILD=${BENCH_BUILD:-build/bench_p3}
  P_OPTIONS=(-GP=3 +define+BENCH_SETS_P)
else
  echo "BENCH_P must be 2 or 3, not $P" >&2
  exit 2
fi

# run name and its plusargs
declare -A PLUSARGS=(
  [dense]="+test=dense"
  [converge]="+test=converge"
  [statuses]="+test=statuses"
  [withheld]="+test=withheld"
  [bottom]="+test=bottom"
  [level2]="+test=level2"
  [offsets]="+test=offsets"
  [backpressure]="+test=backpressure"
  [reset_core]="+test=reset_core"
  [reset_pixel]="+test=reset_pixel"
  [reset_sweep]="+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5"
  [frames]="+test=frames"
)
ORDER="dense converge statuses withheld bottom level2 offsets backpressure reset_core reset_pixel reset_sweep frames"

runs=("$@")
[ ${#runs[@]} -eq 0 ] && read -r -a runs <<< "$ORDER"
for run in "${runs[@]}"; do
  if [ -z "${PLUSARGS[$run]+set}" ]; then
    echo "unknown run $run (runs: $ORDER)" >&2
    exit 2
  fi
done

# Build
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"
start=$(date +%s)
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module rybnikon_trk_tb \
    -Mdir "$BUILD/obj" -o bench +define+FUNCTIONAL "${P_OPTIONS[@]}" \
    rtl/*.sv \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    tb/rybnikon_scene_pkg.sv tb/rybnikon_trk_tb.sv > "$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  exit 1
fi
echo "built at P = $P in $(( $(date +%s) - start )) s"

# Runs
failed=0
for run in "${runs[@]}"; do
  log=$BUILD/$run.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/bench" ${PLUSARGS[$run]} ${BENCH_PLUSARGS:-} +period_ns=$PERIOD_NS > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')
  printf '%-13s %6.1f s  %s%s\n' "$run" "$seconds" "$last" "${figures:+  ($figures)}"
  if [ "$last" != "BENCH PASS" ] || [ $code -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

echo "${#runs[@]} runs, $failed failed"
[ $failed -eq 0 ]
