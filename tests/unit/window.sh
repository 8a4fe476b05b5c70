#!/usr/bin/env bash
# Window unit testbench
source "$(dirname "$0")/common.sh"

build=${BUILD_DIR:-build/unit_window}
seed=${SEED:-1}

# one wrong expected value on request
inject=0
if [ "${1:-}" = "--inject-error" ]; then
  inject=1
fi

require_files model/recife_model.py

mkdir -p "$build"
echo "window: seed $seed"

# make the vectors
echo "window: writing vectors"
PYTHONPATH=model python3 - "$build/vectors.txt" "$seed" "$inject" <<'PYTHON'
import random
import sys

import recife_model

path, seed, inject = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
rng = random.Random(seed)

frames = []
# full scale on every table
for code in range(4):
    frames.append((code, [(32767, -32768)] * 32 + [(-32768, 32767)] * 32))
for number in range(36):
    code = rng.randint(0, 3)
    scale = rng.choice([32768, 1024, 16])
    frames.append((code, [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(64)]))

lines = [str(len(frames))]
for number, (code, frame) in enumerate(frames):
    expected = recife_model.window_frame(frame, code)
    lines.append(f"{code} {number % 4}")
    for n in range(64):
        lines.append(f"{recife_model.join_sample(*frame[n]):08x} {recife_model.join_sample(*expected[n]):08x}")
if inject:
    # change the last expected sample of the first Hamming frame by one
    fields = lines[2 + 65 + 63].split()
    fields[1] = f"{int(fields[1], 16) ^ 0x1:08x}"
    lines[2 + 65 + 63] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
print(f"window: {len(frames)} frames")
PYTHON

# build
echo "window: building with Verilator"
build_step "$build/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style --top-module window_tb -Mdir "$build/obj" -o window_tb \
  rtl/window_rom.sv rtl/whitener_compressor.sv rtl/window_multiplier.sv rtl/window.sv \
  tb/unit/window_tb.sv

# run with and without gaps
for gaps in 0 20; do
  simulate_case "gaps $gaps%" "$build/run_gaps$gaps.log" "$build/obj/window_tb" +vectors="$build/vectors.txt" \
    +gap_percent="$gaps" +seed="$seed"
done

finish
