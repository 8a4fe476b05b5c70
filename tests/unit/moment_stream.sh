#!/usr/bin/env bash
# Moment stream unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_moment_stream"

# one wrong expected value on request
extra=""
if [ "${1:-}" = "--wrong-expectation" ]; then
  extra="+wrong_expectation"
fi

sources=(rtl/recife_pkg.sv rtl/moment_stream.sv tb/unit/moment_stream_tb.sv)
mkdir -p "$out"

echo "moment_stream: compiling in $out"
build_step "$out/compile.log" "(compile)" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module moment_stream_tb -Mdir "$out/obj" -o moment_stream_tb "${sources[@]}"

for seed in 1 2 3 4; do
  echo "moment_stream: running seed $seed"
  simulate "seed $seed" "$out/run_$seed.log" "$out/obj/moment_stream_tb" "+seed=$seed" "+events=6000" $extra
done

# four-state run: no unknown may reach a check
echo "moment_stream: compiling for Icarus"
build_step "$out/icarus_compile.log" "(Icarus compile)" iverilog -g2012 -o "$out/moment_stream_tb.vvp" \
  -s moment_stream_tb "${sources[@]}"
echo "moment_stream: running four-state with Icarus"
simulate Icarus "$out/run_icarus.log" vvp -n "$out/moment_stream_tb.vvp" "+seed=5" "+events=3000" $extra

finish
