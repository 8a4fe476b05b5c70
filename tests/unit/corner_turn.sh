#!/usr/bin/env bash
# Corner-turn unit testbench
source "$(dirname "$0")/common.sh"

build=${BUILD_DIR:-build/unit_corner_turn}
seed=${SEED:-1}

# one wrong expected value on request
inject=0
if [ "${1:-}" = "--inject-error" ]; then
  inject=1
fi

sram="$(pdk_verilog sg13g2_sram)"
require_files model/recife_model.py "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p "$build"
echo "corner_turn: seed $seed"

# make the vectors
echo "corner_turn: writing vectors"
PYTHONPATH=model python3 - "$build/vectors.txt" "$seed" "$inject" <<'PYTHON'
import random
import sys

import recife_model

path, seed, inject = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
rng = random.Random(seed)

# eight complete dwells for the continuous run, then a mix with dropped ones
lengths = [256] * 8
for number in range(14):
    lengths.append(rng.choice([256, 256, 256, rng.randint(1, 255)]))

lines = [str(len(lengths))]
for length in lengths:
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    frames = recife_model.corner_turn(samples)
    order = [sample for frame in frames for sample in frame]
    window = rng.randint(0, 3)
    notch_on = rng.randint(0, 1)
    half = rng.randint(0, 7)
    noise = rng.randint(0, (1 << 32) - 1)
    lines.append(f"{length} {window} {notch_on} {half} {noise}")
    for n in range(256):
        word = recife_model.join_sample(*samples[n])
        expected = recife_model.join_sample(*order[n])
        lines.append(f"{word:08x} {expected:08x}")
if inject:
    # swap two expected words of the first gate
    first = lines[2].split()
    second = lines[3].split()
    lines[2] = f"{first[0]} {second[1]}"
    lines[3] = f"{second[0]} {first[1]}"
open(path, "w").write("\n".join(lines) + "\n")
print(f"corner_turn: {len(lengths)} dwells, {lengths.count(256)} complete")
PYTHON

# build
echo "corner_turn: building with Verilator"
build_step "$build/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style -DFUNCTIONAL --top-module corner_turn_tb -Mdir "$build/obj" -o corner_turn_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  ${RTL_DIR:-rtl}/recife_pkg.sv ${RTL_DIR:-rtl}/sram_1p_256x32.sv ${RTL_DIR:-rtl}/corner_turn.sv \
  tb/unit/corner_turn_tb.sv

# run
log="$build/run.log"
echo "corner_turn: running"
if run_case "$log" 16 "$build/obj/corner_turn_tb" +vectors="$build/vectors.txt" +seed="$seed"; then
  echo "corner_turn: PASS"
else
  echo "corner_turn: FAIL (log $log)"
  exit 1
fi
