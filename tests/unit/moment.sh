#!/usr/bin/env bash
# Moment unit bench, fed through the periodogram
source "$(dirname "$0")/common.sh"

out="$root/build/unit_moment"
sram="$(pdk_verilog sg13g2_sram)"

# one wrong expected value on request
wrong=0
if [ "${1:-}" = "--wrong-expectation" ]; then
  wrong=1
fi

sources=(
  rtl/recife_pkg.sv rtl/sram_2p_256x32.sv rtl/psd_carry_save.sv rtl/psd_power.sv rtl/periodogram.sv
  rtl/moment_divider.sv rtl/moment_sqrt.sv rtl/moment_square.sv rtl/moment_encode.sv rtl/moment.sv
  tb/unit/moment_tb.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
mkdir -p "$out/vectors"

echo "moment: writing vectors from the reference model"
python3 - "$out/vectors" "$wrong" <<'EOF'
import collections
import math
import pathlib
import random
import sys

sys.path.insert(0, "model")
import recife_model as model

out = pathlib.Path(sys.argv[1])
wrong = sys.argv[2] == "1"
rng = random.Random(11)
LIMIT = (1 << 19) - 1


def clip(value):
    return max(-(1 << 19), min(LIMIT, int(round(value))))


def frames_from_power(power_by_doppler, spread=True):
    # per-frame bins with random phase; A[k] is about the mean power at k
    frames = []
    for s in range(4):
        frame = [None] * 64
        for m in range(64):
            k = model.reverse_bits(m, 6)
            mean = power_by_doppler[model.doppler_bin(k)] * 256
            level = mean * rng.expovariate(1.0) if spread else mean
            amplitude = math.sqrt(level)
            phase = rng.uniform(0, 2 * math.pi)
            frame[m] = (clip(amplitude * math.cos(phase)), clip(amplitude * math.sin(phase)))
        frames.append(frame)
    return frames


def weather(velocity, width, peak, clutter, floor):
    power = {}
    for d in range(-32, 32):
        distance = (d - velocity + 32) % 64 - 32
        power[d] = floor + peak * math.exp(-distance * distance / (2 * width * width))
        power[d] += clutter * math.exp(-d * d / 0.5)
    return power


def constant_frames(values):
    return [[values(model.reverse_bits(m, 6)) for m in range(64)] for s in range(4)]


def gate(kind):
    if kind == "weather":
        return frames_from_power(weather(rng.uniform(-32, 32), rng.uniform(0.5, 8), 10 ** rng.uniform(4, 9),
                                         10 ** rng.uniform(3, 9) if rng.random() < 0.5 else 0,
                                         10 ** rng.uniform(1, 4)))
    if kind == "zero":
        return constant_frames(lambda k: (0, 0))
    if kind == "full":
        return constant_frames(lambda k: (-(1 << 19), LIMIT))
    if kind == "tone":
        k0 = rng.choice([0, 1, 31, 32, 33, 63, rng.randrange(64)])
        return constant_frames(lambda k: (30000, -20000) if k == k0 else (3, 1))
    if kind == "opposite":
        # equal peaks 32 bins apart: the lower bin is the peak and the other sits at distance -32
        k0 = rng.randrange(32)
        return constant_frames(lambda k: (200000, 0) if k in (k0, k0 + 32) else (0, 0))
    if kind == "uniform":
        return [[(rng.randint(-(1 << 19), LIMIT), rng.randint(-(1 << 19), LIMIT)) for m in range(64)]
                for s in range(4)]
    if kind == "edges":
        # strong bins on both sides of the Nyquist edge
        return constant_frames(lambda k: (LIMIT, LIMIT) if k in (31, 32) else (rng.randint(0, 99), 0))
    return frames_from_power({d: 10 ** rng.uniform(2, 6) for d in range(-32, 32)})


kinds = ["weather", "weather", "zero", "full", "tone", "opposite", "uniform", "edges", "noise", "weather"]
bins, configs, words = [], [], []
seen = collections.Counter()
for index in range(200):
    kind = kinds[index % len(kinds)]
    frames = gate(kind)
    notch_on = kind in ("noise", "weather") and rng.random() < 0.7 or index % 7 == 0
    half = index % 8 if notch_on else rng.randrange(8)
    power, peak = model.periodogram(frames, notch_on, half)
    level = sorted(power)[rng.randrange(48)]
    noise = rng.choice([0, 0, level, level, level, level, rng.getrandbits(32),
                        max(power) + 1 if max(power) < 0xFFFFFFFF else 0])
    if kind in ("full", "zero"):
        noise = rng.choice([0, 5])
    events = model.new_events()
    result = model.moments(power, peak, notch_on, half, noise, events)
    seen.update(events)
    seen["removed"] += result["C"] > 0
    seen["negative"] += result["q1"] < 0
    seen["wide"] += result["width"] > 8 * 1024
    seen[f"half{half}"] += notch_on
    seen["saturated"] += 0xFFFFFFFF in power
    for frame in frames:
        for real, imag in frame:
            bins.append(((real & 0xFFFFF) << 20) | (imag & 0xFFFFF))
    configs.append((int(notch_on) << 35) | (half << 32) | noise)
    words.append(result["word"])

if wrong:
    words[3] ^= 1 << 20

(out / "bins.hex").write_text("".join(f"{value:010x}\n" for value in bins))
(out / "configs.hex").write_text("".join(f"{value:09x}\n" for value in configs))
(out / "words.hex").write_text("".join(f"{value:016x}\n" for value in words))
(out / "gates").write_text(f"{len(words)}\n")
print(f"moment: {len(words)} gates, {seen['zero_signal']} with zero signal, {seen['removed']} with clutter "
      f"removed, {seen['removed_floor']} notched bins under the interpolation, {seen['negative']} negative q1, "
      f"{seen['wide']} wider than 8 bins, {seen['saturated']} with saturated bins")
print("moment: notch half-widths " + " ".join(f"{half}:{seen[f'half{half}']}" for half in range(8)))
EOF
gates="$(cat "$out/vectors/gates")"

echo "moment: compiling in $out"
build_step "$out/compile.log" "(compile)" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module moment_tb -Mdir "$out/obj" -o moment_tb "${sources[@]}"

hidden="received"
for run in "1 0 -1" "2 1 -1" "3 2 -1" "4 0 40"; do
  set -- $run
  echo "moment: running seed $1, stall mode $2, reset at gate $3"
  simulate "seed $1" "$out/run_$1.log" "$out/obj/moment_tb" "+vectors=$out/vectors" "+gates=$gates" "+seed=$1" \
    "+stall=$2" "+reset_gate=$3"
done

# four-state run: no unknown may reach a check
echo "moment: compiling for Icarus"
build_step "$out/icarus_compile.log" "(Icarus compile)" iverilog -g2012 -DFUNCTIONAL -o "$out/moment_tb.vvp" -s moment_tb \
  "${sources[@]}"
echo "moment: running four-state with Icarus"
simulate Icarus "$out/run_icarus.log" vvp -n "$out/moment_tb.vvp" "+vectors=$out/vectors" "+gates=60" "+seed=5" \
  "+stall=1" "+reset_gate=30"

finish
