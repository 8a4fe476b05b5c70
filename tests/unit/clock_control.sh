#!/usr/bin/env bash
# Root clock gate unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_clock_control"
cells="$(pdk_verilog sg13g2_stdcell)"
mkdir -p "$out"

echo "clock_control: compiling in $out"
build_step "$out/compile.log" "(compile)" iverilog -g2012 -o "$out/clock_control_tb.vvp" -s clock_control_tb \
  rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_control.sv \
  tb/unit/clock_control_tb.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

run_seeds "$out/clock_control_tb.vvp"
finish
