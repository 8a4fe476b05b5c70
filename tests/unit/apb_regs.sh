#!/usr/bin/env bash
# APB register file unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_apb_regs"
cells="$(pdk_verilog sg13g2_stdcell)"
mkdir -p "$out"

echo "apb_regs: compiling in $out"
build_step "$out/compile.log" "(compile)" iverilog -g2012 -o "$out/apb_regs_tb.vvp" -s apb_regs_tb \
  rtl/recife_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/metal_revision.sv rtl/apb_regs.sv \
  tb/unit/apb_regs_tb.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

run_seeds "$out/apb_regs_tb.vvp"
finish
