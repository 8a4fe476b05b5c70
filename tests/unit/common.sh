# Unit bench runner setup
set -euo pipefail
root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
cd "$root"
bench="$(basename "$0" .sh)"
status=0

# simulation models of one PDK library
pdk_verilog() {
  echo "${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/$1/verilog"
}

# stop at once without an input
require_files() {
  local file
  for file; do
    if [ ! -f "$file" ]; then
      echo "$bench: FAIL, missing $file"
      exit 1
    fi
  done
}

# Build into a log and stop on failure. The end of the log is shown without the "sorry" notes
# that Icarus writes for the kit's specify blocks.
build_step() {
  local log=$1 failure=$2
  shift 2
  "$@" > "$log" 2>&1 || {
    grep -v "sorry:" "$log" | tail -n 30
    echo "$bench: FAIL $failure"
    exit 1
  }
}

# Run an Icarus bench once for each seed and stop at the first failure. A run passes when no line
# says FAIL and its last line, apart from the simulator's finish note, is PASS.
run_seeds() {
  local image=$1 seed log
  for seed in 1 2 3; do
    log="$out/run_$seed.log"
    echo "$bench: running seed $seed"
    vvp -n "$image" "+seed=$seed" > "$log" 2>&1 || true
    grep -E "^(step|FAIL|PASS|gated edges|[0-9]+ checks)" "$log" | head -n 40 || true
    if grep -q "FAIL" "$log" || [ "$(grep -v '^\$finish\|finish called' "$log" | tail -n 1)" != "PASS" ]; then
      echo "$bench: FAIL (seed $seed, log $log)"
      exit 1
    fi
  done
}

# Run a bench that ends in PASS or FAIL and show its progress, less the lines that match $hidden.
# Without $hidden the filter drops only empty lines, and none reach it. A run passes on a PASS line
# with no FAIL line, and a failed run sets status while the runner goes on.
simulate() {
  local label=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1 || true
  grep -E "^(step|FAIL|PASS|[0-9]+ checks)" "$log" | grep -v -e "${hidden:-^$}" | head -n 20 || true
  if grep -q "FAIL" "$log" || ! grep -q "^PASS" "$log"; then
    echo "$bench: FAIL ($label, log $log)"
    status=1
  fi
}

# Run a bench that reports each error on an ERROR line, and show the first few. A run passes
# on the bench's PASS line with no ERROR or FAIL line.
run_case() {
  local log=$1 shown=$2
  shift 2
  "$@" > "$log" 2>&1 || true
  grep -E "^(ERROR|${bench}_tb:)" "$log" | head -n "$shown" || true
  grep -q "^PASS ${bench}_tb" "$log" && ! grep -qE "^(ERROR|FAIL)" "$log"
}

# the same for one of several runs, which goes on after a failure
simulate_case() {
  local label=$1 log=$2
  shift 2
  echo "$bench: running, $label"
  if run_case "$log" 12 "$@"; then
    echo "$bench: $label passed"
  else
    echo "$bench: $label FAILED (log $log)"
    status=1
  fi
}

# verdict over every run
finish() {
  if [ "$status" -ne 0 ]; then
    echo "$bench: FAIL"
    exit 1
  fi
  echo "$bench: PASS"
}
