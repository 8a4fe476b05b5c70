#!/usr/bin/env bash
# Idle power against full-load power
set -u -o pipefail

usage() {
  cat <<'EOF'
usage: scripts/idle_power.sh [DATABASE.odb] [--spef FILE] [--windows FILE] [--out FOLDER]

Runs the testbench's workload (+test=workload) on the database's netlist in Verilator, with cells
read from the typical Liberty, and takes the FIGURE lines load_start_ns, load_end_ns, idle_start_ns
and idle_end_ns from it. tests/power/power_tb.sv then records the design's activity (SAIF) over
each window in a run of its own. OpenROAD reads the typical Liberty, the database, the functional
SDC and the parasitics, and reports the power of each window with the six SRAMs left out.
Fails when idle standard-cell power is above 15% of full-load standard-cell power, when the
workload does not pass, or when a tool, file or figure is missing.

Default database: build/flow/results/ihp-sg13g2/recife_sme/base/6_final.odb. Default parasitics:
build/signoff_full/parasitics/typ_1p20V_25C.spef, else the database's own .spef beside it, else
estimated from placement. --windows takes the four figures from a file instead of the workload run.
Fault case: make idle-power-fault gives tests/cases/idle_power_fault.figures, whose idle window
lies over the load, and this script must then fail.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/recife_sme/base
odb=$results/6_final.odb
spef=""
windows=""
out=$root/build/idle_power
time_limit=${IDLE_POWER_TIMEOUT:-3600}

while [ $# -gt 0 ]; do
  case $1 in
    -h|--help) usage; exit 0 ;;
    --spef) spef=$2; shift 2 ;;
    --windows) windows=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "idle_power: unknown option $1"; exit 2 ;;
    *) odb=$1; shift ;;
  esac
done

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

# check tools and inputs
for tool in yosys verilator openroad python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$odb" ] || fail "missing $odb"
[ -f "$liberty" ] || fail "missing $liberty"
if [ -z "$spef" ]; then
  if [ -f "$root/build/signoff_full/parasitics/typ_1p20V_25C.spef" ]; then
    spef=$root/build/signoff_full/parasitics/typ_1p20V_25C.spef
  elif [ -f "${odb%.odb}.spef" ]; then
    spef=${odb%.odb}.spef
  fi
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing $spef"
mkdir -p "$out"
echo "idle_power: database $odb"

# netlist and cell models
echo "idle_power: writing the netlist"
echo "read_db {$odb}; write_verilog {$out/netlist.v}" > "$out/write_netlist.tcl"
timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $out/write_netlist.log"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty, see $out/cells.log"

# Trace only the design and the instances that lead to it, since a file traced off hides every
# instance below it. The testbench's variables are made public: where the netlist lets Verilator
# 5.046 move one into a task, tracing it stops the build with an internal error (V3Localize).
dut_end=$(awk '/^ *recife_sme +dut *\(/ { found = 1 } found && /\);/ { print NR; exit }' "$root/tb/recife_sme_tb.sv")
bench_line=$(grep -n "recife_sme_tb bench" "$root/tests/power/power_tb.sv" | cut -d: -f1)
[ -n "$dut_end" ] && [ -n "$bench_line" ] || fail "dut or bench instance not found"
{
  echo '`verilator_config'
  echo "tracing_off -file \"*/recife_tb_pkg.sv\""
  echo "tracing_off -file \"*/recife_sme_tb.sv\" -lines $((dut_end + 1))-1000000"
  echo "tracing_off -file \"*/power_tb.sv\" -lines $((bench_line + 1))-1000000"
  echo "public_flat -module \"recife_sme_tb\" -var \"*\""
} > "$out/trace.vlt"

# build the simulation
echo "idle_power: building the workload simulation in Verilator"
rm -rf "$out/obj"
(cd "$root" && timeout 1800 verilator --binary --timing --trace-saif --trace-underscore -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_tb -Mdir "$out/obj" --output-split 20000 "$out/trace.vlt" \
  "$out/cells.v" tests/cases/sg13g2_slgcp_1.v \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/netlist.v" "$root/tb/recife_tb_pkg.sv" "$root/tb/recife_sme_tb.sv" "$root/tests/power/power_tb.sv" -o power) \
  > "$out/build.log" 2>&1 || fail "verilator failed, see $out/build.log"

# The testbench reads its cases from the project's root.
cd "$root"

# Run the core clock at the period of the functional constraints, the first clock of design.json,
# since the bench's own default is the 135 MHz grade's.
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json) \
  || fail "cannot read the clock period from design.json"
echo "idle_power: core clock at $period_ns ns"

# windows from the workload run, or from a file
if [ -n "$windows" ]; then
  [ -f "$windows" ] || fail "missing $windows"
  grep "^FIGURE" "$windows" > "$out/figures.txt"
  echo "idle_power: windows from $windows"
else
  echo "idle_power: workload run"
  timeout "$time_limit" "$out/obj/power" +test=workload +period_ns=$period_ns > "$out/workload.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "workload run timed out"
  grep -q "^BENCH PASS" "$out/workload.log" && ! grep -q "BENCH FAIL" "$out/workload.log" \
    || fail "the workload does not pass on the netlist, see $out/workload.log"
  grep "^FIGURE" "$out/workload.log" > "$out/figures.txt"
fi
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/figures.txt")
  [[ $value =~ ^[0-9]+$ ]] || fail "no figure $1"
  echo "$value"
}
load_start=$(figure load_start_ns) || exit 1
load_end=$(figure load_end_ns) || exit 1
idle_start=$(figure idle_start_ns) || exit 1
idle_end=$(figure idle_end_ns) || exit 1
echo "idle_power: load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# activity of each window, both runs at once
for window in load idle; do
  if [ $window = load ]; then from=$load_start; to=$load_end; else from=$idle_start; to=$idle_end; fi
  [ "$to" -gt "$from" ] || fail "$window window is empty"
  timeout "$time_limit" "$out/obj/power" +test=workload +period_ns=$period_ns +from_ns=$from +to_ns=$to \
    +activity="$out/$window.raw.saif" > "$out/$window.log" 2>&1 &
done
wait
for window in load idle; do
  grep -q "^POWER WINDOW DONE" "$out/$window.log" || fail "$window window not recorded, see $out/$window.log"
done

# every pin's activity over each window
for window in load idle; do
  if [ $window = load ]; then from=$load_start; to=$load_end; else from=$idle_start; to=$idle_end; fi
  python3 "$root/scripts/idle_power.py" "$out/$window.raw.saif" "$out/netlist.v" "$from" "$to" "$out/$window.saif" \
    || fail "SAIF of the $window window not read"
done

# power
echo "idle_power: power in OpenROAD"
IDLE_POWER_ODB=$odb IDLE_POWER_SPEF=$spef IDLE_POWER_OUT=$out timeout 1800 \
  openroad -no_init -no_splash -threads 1 -exit "$root/scripts/idle_power.tcl" > "$out/power.log" 2>&1
status=$?
grep "^idle_power\|annotated\|^Total\|^Macro\|^Group" "$out/power.log"
[ $status -eq 0 ] || fail "see $out/power.log"
grep -q "^idle_power: PASS" "$out/power.log" || fail "see $out/power.log"
