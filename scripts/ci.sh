#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh: continuous integration steps and their tally
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}

# Function: lock, design, bench, coverage and mutants
step function make function

# The 8000 grade: its constraints from the 7200 source with their bad
# cases, then its lock, design and bench at clk_dfi 1.000 ns
step grade-sdc make grade-sdc-check grade-sdc-bad
step grade-function make grade-function

# Seed sweep at four seeds, its bad inputs, and the faults that the
# testbench must catch
step seed-sweep make seed-sweep-ci seed-sweep-bad
step bad-designs make bad-designs grade-writes-bad

# The survivor of the grade's mutant check, and the probe's bad inputs
step mutant-probe make mutant-probe mutant-probe-bad

# Layout through global placement, with its own checks
step place make place
step place-checks make place-checks

# Equivalence of the placed netlist with the RTL
step equivalence make equivalence-placed

# Constraints and taps on the placed layout
step early make early

# Floorplan and scan targets, and the check's bad case
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-case
step clock-bad make check-clock-case

# Netlist checks on the placed layout, and their bad cases
step checks make checks
step checks-bad make checks-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
