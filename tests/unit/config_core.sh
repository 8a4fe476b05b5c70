#!/usr/bin/env bash
# Configuration crossing unit bench
source "$(dirname "$0")/common.sh"

out="$root/build/unit_config_core"
cells="$(pdk_verilog sg13g2_stdcell)"
mkdir -p "$out"

echo "config_core: compiling in $out"
build_step "$out/compile.log" "(compile)" iverilog -g2012 -o "$out/config_core_tb.vvp" -s config_core_tb \
  rtl/recife_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/metal_revision.sv rtl/apb_regs.sv rtl/config_core.sv \
  tb/unit/config_core_tb.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

run_seeds "$out/config_core_tb.vvp"
finish
