#!/usr/bin/env bash
# Sample port unit testbench
source "$(dirname "$0")/common.sh"

build=${BUILD_DIR:-build/unit_sample_in}

# one wrong expected value on request
inject=""
if [ "${1:-}" = "--inject-error" ]; then
  inject="+inject_error"
fi

mkdir -p "$build"

# build
echo "sample_in: building with Verilator"
build_step "$build/build.log" "(build)" verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  -Wno-style --top-module sample_in_tb -Mdir "$build/obj" -o sample_in_tb \
  rtl/recife_pkg.sv rtl/sample_in.sv tb/unit/sample_in_tb.sv

# run three seeds
for seed in 1 2 3; do
  simulate_case "seed $seed" "$build/run_seed$seed.log" "$build/obj/sample_in_tb" +seed="$seed" $inject
done

finish
