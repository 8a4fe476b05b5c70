#!/usr/bin/env bash
# Whitener unit testbench
source "$(dirname "$0")/common.sh"

multipliers=${WHITEN_MULTIPLIERS:-8}
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit_whitener}
seed=${SEED:-1}

# one wrong expected value on request
inject=0
if [ "${1:-}" = "--inject-error" ]; then
  inject=1
fi

require_files model/recife_model.py

mkdir -p "$build"
echo "whitener: $multipliers multipliers, RTL from $rtl_dir, seed $seed"

# make the vectors
echo "whitener: writing vectors"
PYTHONPATH=model python3 - "$build/vectors.txt" "$seed" "$inject" <<'PYTHON'
import random
import sys

import recife_model

path, seed, inject = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
rng = random.Random(seed)
identity = [1024, 0, 1024, 0, 0, 1024, 0, 0, 0, 1024]


def random_samples(count, scale):
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(count)]


dwells = [
    (256, identity, random_samples(256, 32768)),
    (256, [rng.randint(-2048, 2047) for _ in range(10)], random_samples(256, 32768)),
    (256, [-2048] * 10, [(-32768, 32767)] * 128 + [(32767, -32768)] * 128),
    (256, [2047] * 10, [(32767, -32768)] * 128 + [(-32768, 32767)] * 128),
    (256, [rng.randint(-64, 63) for _ in range(10)], random_samples(256, 4096)),
]
for number in range(18):
    length = rng.choice([256, 256, 256, rng.randint(1, 255), rng.randint(1, 8)])
    coefs = rng.choice([identity, [rng.randint(-2048, 2047) for _ in range(10)]])
    dwells.append((length, coefs, random_samples(256, rng.choice([32768, 2048]))))

lines = [str(len(dwells))]
for length, coefs, samples in dwells:
    # a dropped dwell's outputs depend only on its own pulses, so pad it
    expected = recife_model.whiten_dwell(samples, coefs)
    lines.append(" ".join([str(length)] + [str(c) for c in coefs]))
    for n in range(length):
        i, q = samples[n]
        yi, yq = expected[n]
        lines.append(f"{(i & 0xffff) << 16 | (q & 0xffff):08x} {(yi & 0xffff) << 16 | (yq & 0xffff):08x}")
if inject:
    # flip one bit of one expected word
    fields = lines[40].split()
    fields[1] = f"{int(fields[1], 16) ^ 0x10:08x}"
    lines[40] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
print(f"whitener: {len(dwells)} dwells, {sum(d[0] for d in dwells)} samples")
PYTHON

# build
echo "whitener: building with Verilator"
build_step "$build/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style --top-module whitener_tb -GWHITEN_MULTIPLIERS="$multipliers" -Mdir "$build/obj" -o whitener_tb \
  "$rtl_dir/recife_pkg.sv" "$rtl_dir/whitener_adder.sv" "$rtl_dir/whitener_compressor.sv" "$rtl_dir/whitener_multiplier.sv" "$rtl_dir/whitener.sv" \
  tb/unit/whitener_tb.sv

# run with and without gaps
for gaps in 0 15; do
  simulate_case "gaps $gaps%" "$build/run_gaps$gaps.log" "$build/obj/whitener_tb" +vectors="$build/vectors.txt" \
    +gap_percent="$gaps" +seed="$seed"
done

finish
