#!/usr/bin/env bash
# FFT unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_fft64"
model="${FFT64_MODEL:-$root/model/recife_model.py}"
seed="${FFT64_SEED:-1}"
sram="$(pdk_verilog sg13g2_sram)"
mkdir -p "$out"

sources=(
  rtl/twiddle_rom.sv
  rtl/sram_2p_256x32.sv
  rtl/fft_butterfly.sv
  rtl/fft_carry_save.sv
  rtl/fft_stage_control.sv
  rtl/fft_stage_flop.sv
  rtl/fft_stage_sram.sv
  rtl/fft_twiddle.sv
  rtl/fft64.sv
  tb/unit/fft64_tb.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

require_files "$model"

# write frames, gaps and expected outputs
echo "fft64: writing vectors from $model, seed $seed"
python3 - "$model" "$out" "$seed" <<'PYTHON'
import importlib.util
import math
import random
import sys

model_path, out, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
module_spec = importlib.util.spec_from_file_location("reference", model_path)
reference = importlib.util.module_from_spec(module_spec)
module_spec.loader.exec_module(reference)
rng = random.Random(seed)
FULL = 32767


def clip(value):
    return max(-32768, min(32767, value))


def tone(bin_index, amplitude, phase):
    return [(clip(round(amplitude * math.cos(2 * math.pi * bin_index * n / 64 + phase))),
             clip(round(amplitude * math.sin(2 * math.pi * bin_index * n / 64 + phase)))) for n in range(64)]


# one sample in each quarter, phased so that one output of stage 2 reaches full scale
def quarter_peak(row, offset, value):
    real, imag = value
    plus_j = (-imag, real)
    minus_j = (imag, -real)
    minus = (-real, -imag)
    pattern = {1: [value, minus, value, minus],
               2: [value, plus_j, minus, minus_j],
               3: [value, minus_j, minus, plus_j]}[row]
    frame = [(0, 0)] * 64
    for quarter in range(4):
        frame[offset + 16 * quarter] = pattern[quarter]
    return frame


def random_frame(low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(64)]


def frame_of(kind):
    if kind == "random":
        return random_frame(-32768, 32767)
    if kind == "extreme":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(64)]
    if kind == "small":
        return random_frame(-2, 2)
    if kind == "constant":
        value = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        return [value] * 64
    if kind == "alternating":
        return [((-32768, -32768) if n % 2 else (32767, 32767)) for n in range(64)]
    if kind == "impulse":
        frame = [(0, 0)] * 64
        frame[rng.randrange(64)] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        return frame
    if kind == "tone":
        return tone(rng.randrange(64), FULL, rng.choice((0.0, math.pi / 4, math.pi / 2, 3 * math.pi / 4)))
    if kind == "clipped_tone":
        return tone(rng.randrange(64), 46341, rng.choice((0.0, math.pi / 2, math.pi, 3 * math.pi / 2)))
    if kind == "quarter_peak":
        value = (rng.choice((-FULL, FULL)), rng.choice((-FULL, FULL)))
        return quarter_peak(rng.randint(1, 3), rng.randint(1, 15), value)
    raise ValueError(kind)


kinds = ["random", "extreme", "small", "constant", "alternating", "impulse", "tone", "clipped_tone",
         "quarter_peak"]
gate_gaps = [1, 0, 0, 1, 2, 5, 17, 40, 63, 64, 74, 75, 76, 77, 100, 200]
gate_count = 48

frames = []
for gate in range(gate_count):
    if gate < len(kinds) * 2:
        kind = kinds[gate % len(kinds)]
    else:
        kind = rng.choice(kinds)
    gap = 3 if gate == 0 else rng.choice(gate_gaps)
    # single or short gaps between the frames of a few gates
    inner = rng.choice((0, 0, 0, 1, 1, 3))
    for sub in range(4):
        frames.append({"data": frame_of(kind), "sub": sub, "gap": gap if sub == 0 else inner, "reset": 0})

# a reset in mid-traffic, then one with a frame in the first cycle after it
frames[37]["reset"] = 1
frames[38]["gap"] = 40
frames[101]["reset"] = 1
frames[102]["gap"] = 0

expected = []
for frame in frames:
    result = reference.fft64(frame["data"])
    if len(result) != 64:
        sys.exit("fft64: model returned %d outputs" % len(result))
    expected.append(result)

with open(f"{out}/stimulus.hex", "w") as stimulus:
    for frame in frames:
        for real, imag in frame["data"]:
            stimulus.write("%04x%04x\n" % (real & 0xFFFF, imag & 0xFFFF))

with open(f"{out}/schedule.hex", "w") as schedule:
    for frame in frames:
        schedule.write("%04x%04x\n" % (frame["gap"], frame["reset"] << 4 | frame["sub"]))


def write_expected(name, rows):
    with open(f"{out}/{name}", "w") as handle:
        for result in rows:
            for real, imag in result:
                handle.write("%05x%05x\n" % (real & 0xFFFFF, imag & 0xFFFFF))


write_expected("expected.hex", expected)

# one wrong bit in one output, which the bench must report
wrong = [list(result) for result in expected]
real, imag = wrong[5][17]
wrong[5][17] = (real ^ 1, imag)
write_expected("expected_wrong.hex", wrong)

with open(f"{out}/frames.txt", "w") as count:
    count.write("%d\n" % len(frames))
print("fft64: %d frames in %d gates" % (len(frames), gate_count))
PYTHON
frames="$(cat "$out/frames.txt")"

# build
echo "fft64: building with Verilator in $out/obj"
build_step "$out/build.log" "(build)" verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module fft64_tb --Mdir "$out/obj" -o fft64_tb -j 4 "${sources[@]}"
echo "fft64: building with Icarus"
build_step "$out/icarus_build.log" "(Icarus build)" iverilog -g2012 -DFUNCTIONAL -s fft64_tb -o "$out/fft64_tb.vvp" \
  "${sources[@]}"

plusargs=("+frames=$frames" "+stimulus=$out/stimulus.hex" "+schedule=$out/schedule.hex")

# a run passes on BENCH PASS with no error or failed assertion
passed() {
  grep -q "^BENCH PASS$" "$1" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$1"
}

# the bench must catch one wrong expected bit
echo "fft64: running against a wrong expected value"
"$out/obj/fft64_tb" "${plusargs[@]}" "+expected=$out/expected_wrong.hex" > "$out/wrong.log" 2>&1 || true
if passed "$out/wrong.log" || ! grep -q "mismatch" "$out/wrong.log"; then
  echo "fft64: FAIL (a wrong expected value was not reported, log $out/wrong.log)"
  exit 1
fi
grep -m 1 "mismatch" "$out/wrong.log"

echo "fft64: running on Verilator"
"$out/obj/fft64_tb" "${plusargs[@]}" "+expected=$out/expected.hex" > "$out/verilator.log" 2>&1 || true
grep -E "^(progress|coverage|FIGURE|BENCH)" "$out/verilator.log" || true
if ! passed "$out/verilator.log"; then
  echo "fft64: FAIL (Verilator, log $out/verilator.log)"
  exit 1
fi

echo "fft64: running on Icarus"
vvp -n "$out/fft64_tb.vvp" "${plusargs[@]}" "+expected=$out/expected.hex" > "$out/icarus.log" 2>&1 || true
grep -E "^(coverage|BENCH)" "$out/icarus.log" || true
if ! passed "$out/icarus.log"; then
  echo "fft64: FAIL (Icarus, log $out/icarus.log)"
  exit 1
fi

finish
