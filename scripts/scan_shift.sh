#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb] [--report 3_scan_chains.txt] [--out FOLDER]

Shifts a pseudo-random pattern through each of the eight scan chains of the netlist in Icarus, with
scan_mode and scan_en high and both clocks at 25 MHz, and compares what leaves each scan_out after the
chain's traced length. Cells are read from the typical Liberty by Yosys. A database is first written
out as a netlist. Exits nonzero on any mismatch or unknown bit, a chain that cannot be traced, a
length that differs from the report, a missing tool or file, or a time-out.

Default netlist: build/flow/results/ihp-sg13g2/recife_sme/base/6_final.v.
Fault case: make scan-shift-fault holds one scan flop in reset (tests/cases/scan_fault.py), and
this script must then fail.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/recife_sme/base
input=$results/6_final.v
report=""
out=$root/build/scan_shift
time_limit=${SCAN_SHIFT_TIMEOUT:-1200}

while [ $# -gt 0 ]; do
  case $1 in
    -h|--help) usage; exit 0 ;;
    --report) report=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "scan_shift: unknown option $1"; exit 2 ;;
    *) input=$1; shift ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# check tools and inputs
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$input" "$liberty" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" ${report:+"$report"}; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
echo "scan_shift: input $input"

# write a netlist from a database
netlist=$input
if [[ $input == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad not found"
  netlist=$out/netlist.v
  echo "scan_shift: writing $netlist"
  echo "read_db {$input}; write_verilog {$netlist}" > "$out/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $out/write_netlist.log"
fi

# cell models from Liberty
echo "scan_shift: cell models from $(basename "$liberty")"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty, see $out/cells.log"

# chain lengths
echo "scan_shift: tracing the chains"
python3 "$root/scripts/scan_chains.py" "$netlist" ${report:+--report "$report"} | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced"
read -r -a lengths <<< "$(sed -n 's/^LENGTHS //p' "$out/chains.log")"
[ "${#lengths[@]}" -eq 8 ] || fail "expected 8 chain lengths, found ${#lengths[@]}"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done

# compile
echo "scan_shift: compiling in Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/cells.v" "$root/tests/cases/sg13g2_slgcp_1.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }

# shift
echo "scan_shift: shifting"
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep "^scan_shift\|^SCAN" "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
grep -q "^SCAN PASS$" "$out/sim.log" && ! grep -q "^SCAN FAIL" "$out/sim.log" || fail "see $out/sim.log"
echo "scan_shift: PASS"
