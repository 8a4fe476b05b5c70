#!/usr/bin/env bash
# Window code 3 under back-pressure, block-level bench
source "$(dirname "$0")/common.sh"

out=${BUILD_DIR:-$root/build/unit_window_backpressure}
case_folder=tests/cases/window_backpressure

# one wrong expected word on request: word 10 is a code 3 result
extra=""
if [ "${1:-}" = "--wrong-expectation" ]; then
  extra="+wrong_word=10"
fi

sram="$(pdk_verilog sg13g2_sram)"
cells="$(pdk_verilog sg13g2_stdcell)"
models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
require_files design.json model/gen_window_backpressure.py "${models[@]}" tb/recife_tb_pkg.sv
mkdir -p "$out"

# the committed case against the model
echo "window_backpressure: checking $case_folder against the model"
if ! python3 model/gen_window_backpressure.py --check > "$out/case_check.log" 2>&1; then
  tail -n 5 "$out/case_check.log"
  echo "window_backpressure: FAIL, the case does not match the model"
  exit 1
fi

# the block's sources as the design lists them
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
require_files "${sources[@]}"

echo "window_backpressure: building the block with Verilator in $out"
build_step "$out/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module window_backpressure_tb -Mdir "$out/obj" -o window_backpressure_tb \
  "${models[@]}" "${sources[@]}" tb/recife_tb_pkg.sv tb/unit/window_backpressure_tb.sv

# seeds 1 to 4 at 150 MHz, 5 and 6 at 135 MHz
for run in "1 6.667" "2 6.667" "3 6.667" "4 6.667" "5 7.407" "6 7.407"; do
  set -- $run
  echo "window_backpressure: running seed $1, clk period $2 ns"
  simulate "seed $1" "$out/run_$1.log" "$out/obj/window_backpressure_tb" "+seed=$1" "+period_ns=$2" \
    "+cases=$case_folder/" $extra
done

finish
