#!/usr/bin/env bash
# Periodogram unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_periodogram"
sram="$(pdk_verilog sg13g2_sram)"

# one wrong expected value on request
wrong=0
if [ "${1:-}" = "--wrong-expectation" ]; then
  wrong=1
fi

sources=(
  rtl/recife_pkg.sv rtl/sram_2p_256x32.sv rtl/psd_carry_save.sv rtl/psd_power.sv rtl/periodogram.sv
  tb/unit/periodogram_tb.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
mkdir -p "$out/vectors"

echo "periodogram: writing vectors from the reference model"
python3 - "$out/vectors" "$wrong" <<'EOF'
import pathlib
import random
import sys

sys.path.insert(0, "model")
import recife_model as model

out = pathlib.Path(sys.argv[1])
wrong = sys.argv[2] == "1"
rng = random.Random(7)
FULL = (1 << 19) - 1


def component(kind, m, s, special):
    if kind == "full":
        return rng.choice((-(1 << 19), FULL))
    if kind == "zero":
        return 0
    if kind == "constant":
        return 3000
    if kind == "small":
        return rng.randint(-1024, 1023)
    if kind == "tie":
        return 40000 if m in special else rng.randint(-2000, 2000)
    if kind == "tone":
        return rng.randint(-(1 << 19), FULL) if m in special else rng.randint(-64, 63)
    return rng.randint(-(1 << 19), FULL)


kinds = ["random", "full", "zero", "constant", "small", "tie", "tone", "random"]
bins, configs, powers, peaks = [], [], [], []
for gate in range(48):
    kind = kinds[gate % len(kinds)]
    # bins 40 and 3 tie in "tie"; bin 40 arrives first in bit-reversed order
    special = {model.reverse_bits(40, 6), model.reverse_bits(3, 6)} if kind == "tie" else \
        {rng.randrange(64)}
    frames = []
    for s in range(4):
        frames.append([(component(kind, m, s, special), component(kind, m, s, special)) for m in range(64)])
    notch_on = rng.random() < 0.6
    half = rng.randrange(8)
    noise = rng.getrandbits(32)
    power, peak = model.periodogram(frames, notch_on, half)
    for s in range(4):
        for real, imag in frames[s]:
            bins.append(((real & 0xFFFFF) << 20) | (imag & 0xFFFFF))
    configs.append((int(notch_on) << 35) | (half << 32) | noise)
    powers.extend(power)
    peaks.append(peak)

if wrong:
    powers[5] ^= 1

(out / "bins.hex").write_text("".join(f"{value:010x}\n" for value in bins))
(out / "configs.hex").write_text("".join(f"{value:09x}\n" for value in configs))
(out / "powers.hex").write_text("".join(f"{value:08x}\n" for value in powers))
(out / "peaks.hex").write_text("".join(f"{value:02x}\n" for value in peaks))
(out / "gates").write_text(f"{len(configs)}\n")
print(f"periodogram: {len(configs)} gates, {sum(p == 0xFFFFFFFF for p in powers)} saturated bins")
EOF
gates="$(cat "$out/vectors/gates")"

echo "periodogram: compiling in $out"
build_step "$out/compile.log" "(compile)" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module periodogram_tb -Mdir "$out/obj" -o periodogram_tb "${sources[@]}"

for run in "1 -1" "2 -1" "3 20"; do
  set -- $run
  echo "periodogram: running seed $1, reset at gate $2"
  simulate "seed $1" "$out/run_$1.log" "$out/obj/periodogram_tb" "+vectors=$out/vectors" "+gates=$gates" \
    "+seed=$1" "+reset_gate=$2"
done

# four-state run: no unknown may reach a check
echo "periodogram: compiling for Icarus"
build_step "$out/icarus_compile.log" "(Icarus compile)" iverilog -g2012 -DFUNCTIONAL -o "$out/periodogram_tb.vvp" \
  -s periodogram_tb "${sources[@]}"
echo "periodogram: running four-state with Icarus"
hidden="drained"
simulate Icarus "$out/run_icarus.log" vvp -n "$out/periodogram_tb.vvp" "+vectors=$out/vectors" "+gates=$gates" \
  "+seed=5" "+reset_gate=12"

finish
