#!/usr/bin/env bash
# Front-end chain testbench: sample port, whitener, corner turn and window together
source "$(dirname "$0")/common.sh"

multipliers=${WHITEN_MULTIPLIERS:-8}
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit_front_end}
seed=${SEED:-1}

# one wrong expected value on request
inject=""
if [ "${1:-}" = "--inject-error" ]; then
  inject="+inject_error"
fi

sram="$(pdk_verilog sg13g2_sram)"
require_files model/recife_model.py "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p "$build"
echo "front_end: $multipliers multipliers, RTL from $rtl_dir, seed $seed"

# make the vectors
echo "front_end: writing vectors"
PYTHONPATH=model python3 - "$build/vectors.txt" "$seed" <<'PYTHON'
import random
import sys

import recife_model

path, seed = sys.argv[1], int(sys.argv[2])
rng = random.Random(seed)


def random_coefs():
    return rng.choice([list(recife_model.IDENTITY_COEFS), [rng.randint(-2048, 2047) for _ in range(10)],
                       [rng.randint(-600, 600) for _ in range(10)]])


# count, s_last position, surplus run, window code
plan = [(256, 255, 0, rng.randint(0, 3)) for _ in range(8)]
plan += [(256, 255, 0, 3), (40, 39, 0, 1), (256, -1, 7, 2), (256, 255, 0, 0), (1, 0, 0, 2),
         (256, -1, 300, 1), (256, 255, 0, 2), (200, 199, 0, 0)]
for number in range(6):
    plan.append((256, 255, 0, rng.randint(0, 3)))

lines = [str(len(plan))]
for count, last_at, run, window in plan:
    coefs = random_coefs()
    scale = rng.choice([32768, 4096])
    samples = [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(256)]
    notch_on, half, noise = rng.randint(0, 1), rng.randint(0, 7), rng.randint(0, (1 << 32) - 1)
    expected = []
    if count == 256:
        frames = recife_model.corner_turn(recife_model.whiten_dwell(samples, coefs))
        for frame in frames:
            expected += recife_model.window_frame(frame, window)
    else:
        expected = [(0, 0)] * 256
    lines.append(" ".join(str(v) for v in [count, last_at, run, window, notch_on, half, noise] + coefs))
    for n in range(256):
        lines.append(f"{recife_model.join_sample(*samples[n]):08x} {recife_model.join_sample(*expected[n]):08x}")
open(path, "w").write("\n".join(lines) + "\n")
print(f"front_end: {len(plan)} dwells")
PYTHON

# build
echo "front_end: building with Verilator"
build_step "$build/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style -DFUNCTIONAL --top-module front_end_tb -GWHITEN_MULTIPLIERS="$multipliers" -Mdir "$build/obj" -o front_end_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$rtl_dir/recife_pkg.sv" "$rtl_dir/sram_1p_256x32.sv" "$rtl_dir/window_rom.sv" \
  "$rtl_dir/sample_in.sv" "$rtl_dir/whitener_adder.sv" "$rtl_dir/whitener_compressor.sv" "$rtl_dir/whitener_multiplier.sv" "$rtl_dir/whitener.sv" \
  "$rtl_dir/corner_turn.sv" "$rtl_dir/window_multiplier.sv" "$rtl_dir/window.sv" \
  tb/unit/front_end_tb.sv

# run
log="$build/run.log"
echo "front_end: running"
if run_case "$log" 16 "$build/obj/front_end_tb" +vectors="$build/vectors.txt" +seed="$seed" $inject; then
  echo "front_end: PASS"
else
  echo "front_end: FAIL (log $log)"
  exit 1
fi
