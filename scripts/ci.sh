#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh: continuous integration steps and their tally
# ----------------------------------------------------------------------
# Three lines of steps run side by side, since none reads what another
# writes: the function checks at 7200, the grade's and the testbench's
# own checks, and the layout through placement with its checks. Within a
# line the steps run in order. Each step's verdict goes to a file of its
# own, and the tally below counts every step of the plan, so a step that
# left no verdict (a line that stopped) counts as failed.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict build/ci/*.out

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  {
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
      echo "--- $name passed in $((SECONDS - start)) s"
      echo pass >build/ci/$name.verdict
    else
      echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
      tail -n 40 "$log"
      echo fail >build/ci/$name.verdict
    fi
    tail -n 3 "$log" | sed 's/^/    /'
  } >build/ci/$name.out
}

# Function: lock, design, bench, coverage and mutants
line_function() {
  step function make function
}

# The 8000 grade: its constraints from the 7200 source with their bad
# cases, then its lock, design and bench at clk_dfi 1.000 ns. The seed
# sweep at four seeds, its bad inputs, and the faults that the testbench
# must catch. The survivor of the grade's mutant check, and the probe's
# bad inputs.
line_bench() {
  step grade-sdc make grade-sdc-check grade-sdc-bad
  step grade-function make grade-function
  step seed-sweep make seed-sweep-ci seed-sweep-bad
  step bad-designs make bad-designs grade-writes-bad
  step mutant-probe make mutant-probe mutant-probe-bad
}

# Layout through global placement with its own checks, equivalence of
# the placed netlist with the RTL, constraints and taps on the placed
# layout, the floorplan and scan targets with the check's bad case, and
# the netlist checks on the placed layout with their bad cases
line_layout() {
  step place make place
  step place-checks make place-checks
  step equivalence make equivalence-placed
  step early make early
  step floorplan make check-floorplan
  step floorplan-bad make check-floorplan-case
  step clock-bad make check-clock-case
  step checks make checks
  step checks-bad make checks-bad
}

PLAN="function grade-sdc grade-function seed-sweep bad-designs mutant-probe
      place place-checks equivalence early floorplan floorplan-bad clock-bad
      checks checks-bad"

line_function &
line_bench &
line_layout &
wait

passed=0
failed=0
failures=()
for name in $PLAN; do
  if [ -f build/ci/$name.out ]; then
    cat build/ci/$name.out
  else
    echo "=== $name: no verdict, the step did not run"
  fi
  if [ "$(cat build/ci/$name.verdict 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
