#!/usr/bin/env bash
# Front-end unit benches under Verilator: FIFO, pixel input, pyramid, band writer,
# and the three units together from the pins to the banks
#
#   run.sh [--out DIR] [TEST ...]      TEST: lint fifo pixel_in pyramid band_writer frontend
#
# Every bench runs twice, on good input, where it must pass, and on a broken
# input, where it must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out="$repo/build/unit/frontend"
tests=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out) shift; out="$1" ;;
        *) tests+=("$1") ;;
    esac
    shift
done
if [ ${#tests[@]} -eq 0 ]; then
    tests=(lint fifo pixel_in pyramid band_writer frontend)
fi

verilator="${VERILATOR:-verilator}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
rtl="$repo/rtl"
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

passed=0
failed=0
mkdir -p "$out"

# The kit's models raise warnings of their own, which are waived by file
lint_wrappers() {
    local top
    printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" >"$out/kit_waivers.vlt"
    for top in trk_sram_1024x64 trk_sram_512x32 trk_sram_256x32 trk_clock_gate trk_reset_sync trk_reset_sample; do
        "$verilator" --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN +define+FUNCTIONAL \
            --top-module "$top" "$out/kit_waivers.vlt" "$rtl/$top.sv" "${sram_models[@]}" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            >>"$out/lint.log" 2>&1 || return 1
    done
}

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "pass: $1"
    else
        failed=$((failed + 1))
        echo "FAIL: $1"
    fi
}

# Build a bench into its own folder, so a failed build leaves no old binary
build() {
    local name=$1
    shift
    rm -rf "$out/$name"
    if ! "$verilator" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
            --top-module "tb_$name" -Mdir "$out/$name" "$@" >"$out/$name.build.log" 2>&1; then
        echo "build of tb_$name failed, see $out/$name.build.log"
        return 1
    fi
}

# Run a bench with a time limit and judge it by its last line
run() {
    local label=$1
    local expect=$2
    local binary=$3
    shift 3
    local log="$out/$label.log"
    timeout 600 "$binary" "$@" >"$log" 2>&1
    local last
    last=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
    echo "  $label: ${last:-no verdict}"
    case "$expect:$last" in
        pass:PASS*) record "$label" pass ;;
        fail:FAIL*) record "$label" pass ;;
        *) record "$label" fail ;;
    esac
}

for test in "${tests[@]}"; do
    case "$test" in
        lint)
            if "$verilator" --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
                    --top-module trk_pixel_in "$rtl/trk_pixel_in.sv" "$rtl/trk_async_fifo.sv" "$rtl/trk_sync.sv" \
                    >"$out/lint.log" 2>&1 \
                && "$verilator" --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
                    --top-module trk_pyramid "$rtl"/trk_pyramid*.sv >>"$out/lint.log" 2>&1 \
                && "$verilator" --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
                    --top-module trk_band_writer "$rtl"/trk_band_*.sv >>"$out/lint.log" 2>&1 \
                && lint_wrappers; then
                record lint pass
            else
                record lint fail
                tail -n 20 "$out/lint.log"
            fi
            ;;
        fifo)
            if build async_fifo "$here/tb_async_fifo.sv" "$rtl/trk_async_fifo.sv" "$rtl/trk_sync.sv"; then
                run fifo pass "$out/async_fifo/Vtb_async_fifo"
                run fifo_broken fail "$out/async_fifo/Vtb_async_fifo" +corrupt=1000
            else
                record fifo fail
            fi
            ;;
        pixel_in)
            if build pixel_in "$here/tb_pixel_in.sv" "$rtl/trk_pixel_in.sv" "$rtl/trk_async_fifo.sv" "$rtl/trk_sync.sv" \
                    "$rtl/trk_reset_sync.sv" "$rtl/trk_reset_sample.sv"; then
                run pixel_in pass "$out/pixel_in/Vtb_pixel_in"
                run pixel_in_broken fail "$out/pixel_in/Vtb_pixel_in" +corrupt=1
                run pixel_in_old_resets fail "$out/pixel_in/Vtb_pixel_in" +old_resets
            else
                record pixel_in fail
            fi
            ;;
        pyramid)
            if python3 "$here/gen_pyramid.py" --out "$out/pyramid_data" >"$out/pyramid_gen.log" 2>&1 \
                && python3 "$here/gen_pyramid.py" --out "$out/pyramid_broken" --corrupt >>"$out/pyramid_gen.log" 2>&1 \
                && build pyramid "$here/tb_pyramid.sv" "$rtl"/trk_pyramid*.sv \
                    "$rtl/trk_sram_512x32.sv" "$rtl/trk_sram_256x32.sv" "${sram_models[@]}"; then
                run pyramid pass "$out/pyramid/Vtb_pyramid" +data="$out/pyramid_data"
                run pyramid_broken fail "$out/pyramid/Vtb_pyramid" +data="$out/pyramid_broken"
            else
                record pyramid fail
            fi
            ;;
        band_writer)
            if build band_writer "$here/tb_band_writer.sv" "$rtl"/trk_band_*.sv; then
                run band_writer pass "$out/band_writer/Vtb_band_writer"
                run band_writer_broken_word fail "$out/band_writer/Vtb_band_writer" +corrupt=1
                run band_writer_broken_verdict fail "$out/band_writer/Vtb_band_writer" +corrupt=2
            else
                record band_writer fail
            fi
            ;;
        frontend)
            if python3 "$here/gen_frontend.py" --out "$out/frontend_data" >"$out/frontend_gen.log" 2>&1 \
                && python3 "$here/gen_frontend.py" --out "$out/frontend_broken" --corrupt >>"$out/frontend_gen.log" 2>&1 \
                && build frontend "$here/tb_frontend.sv" "$rtl/trk_pixel_in.sv" "$rtl/trk_async_fifo.sv" "$rtl/trk_sync.sv" \
                    "$rtl"/trk_pyramid*.sv "$rtl"/trk_band_*.sv "$rtl/trk_sram_512x32.sv" "$rtl/trk_sram_256x32.sv" \
                    "${sram_models[@]}"; then
                run frontend pass "$out/frontend/Vtb_frontend" +data="$out/frontend_data"
                run frontend_broken fail "$out/frontend/Vtb_frontend" +data="$out/frontend_broken"
            else
                record frontend fail
            fi
            ;;
        *)
            record "$test (unknown test)" fail
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
