#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bad_designs.sh: bench runs that must catch each planted fault
# ----------------------------------------------------------------------

# Usage: tests/bad/bad_designs.sh --work DIR --source DIR --seed N
#          --period 'PLUSARGS' [--period ...] NAME=RUN[,RUN] ...
# Builds the bench on the release 1.2 copy in --source (its rtl and tb
# folders) and on each design NAME, that copy with tests/bad/NAME.patch,
# then runs every RUN at every period on both. A design is caught when each
# of its runs ends in BENCH FAIL or a failed assertion while release 1.2
# passes the same run. Exits 0 when every run is caught, 1 when one is not
# or release 1.2 does not pass it, and 2 when the check cannot start or a
# build fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench="$root/tools/bench.sh"
work=""
source=""
seed=""
periods=()
designs=()

error() {
  echo "bad designs: $*" >&2
  echo "bad designs: ERROR"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --work)   work=$2; shift 2 ;;
    --source) source=$2; shift 2 ;;
    --seed)   seed=$2; shift 2 ;;
    --period) periods+=("$2"); shift 2 ;;
    -*)       error "unknown argument $1" ;;
    *)        designs+=("$1"); shift ;;
  esac
done

[ -n "$work" ] || error "no --work"
[ -d "$source/rtl" ] && [ -d "$source/tb" ] || error "no rtl and tb folders in ${source:-the --source folder}"
[[ $seed =~ ^[0-9]+$ ]] || error "--seed takes a number, not ${seed:-nothing}"
[ ${#periods[@]} -gt 0 ] || error "no --period"
[ ${#designs[@]} -gt 0 ] || error "no design named"
for design in "${designs[@]}"; do
  [[ $design =~ ^[a-z_]+=[a-z]+(,[a-z]+)*$ ]] || error "cannot read the design $design"
  [ -f "$root/tests/bad/${design%%=*}.patch" ] || error "no tests/bad/${design%%=*}.patch"
done
mkdir -p "$work" || error "cannot create $work"

# ----------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------

# A design that does not patch or build is an error of this check, never
# a catch
build() {
  local name=$1
  local rtl=$2
  bash "$bench" build "$work/$name" "$rtl" "$source/tb" > "$work/$name.build.txt" 2>&1 \
    || { cat "$work/$name.build.txt" >&2; error "the bench did not build on $name"; }
  echo "built $name"
}

build release_1.2 "$source/rtl"
for design in "${designs[@]}"; do
  name=${design%%=*}
  rm -rf "$work/$name/rtl"
  mkdir -p "$work/$name" || error "cannot create $work/$name"
  cp -r "$source/rtl" "$work/$name/rtl" || error "cannot copy $source/rtl"
  patch -s -p1 --forward -d "$work/$name" < "$root/tests/bad/$name.patch" \
    || error "tests/bad/$name.patch does not apply to $source/rtl"
  build "$name" "$work/$name/rtl"
done

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# One run of one build. Sets its outcome, pass, fail (BENCH FAIL or a
# failed assertion) or error (a time-out, a crash or no verdict), and the
# first failed check.
outcome=""
first_error=""

run() {
  local name=$1
  local log=$2
  shift 2
  local status
  local verdict

  bash "$bench" run "$work/$name" "$log" "$@"
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  first_error=$(grep -m 1 -E '^ERROR|^bench.sh: failed assertion' "$log" | cut -c1-240)
  if [ $status -eq 1 ] || { [ $status -eq 0 ] && [[ $verdict == "BENCH FAIL"* ]]; }; then
    outcome=fail
  elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$first_error" ]; then
    outcome=pass
  else
    outcome="error (status $status, ${verdict:-no verdict})"
  fi
}

declare -A base_outcome
caught=0
missed=0
summary=$work/summary.txt
: > "$summary"

# One line for each run, and the first failed check below it
report() {
  local name=$1
  local key=$2
  local result=$3
  local log=$4
  local plusargs
  plusargs=$(head -n 1 "$log")
  printf '%-20s %-15s %-12s %s\n' "$name" "$key" "$result" "${plusargs#plusargs: }" | tee -a "$summary"
  [ -z "$first_error" ] || printf '%-20s %s\n' "" "$first_error" | tee -a "$summary"
}

printf '%-20s %-15s %-12s %s\n' design run result plusargs | tee -a "$summary"
for design in "${designs[@]}"; do
  name=${design%%=*}
  IFS=, read -r -a runs <<< "${design#*=}"
  for test in "${runs[@]}"; do
    for index in "${!periods[@]}"; do
      read -r -a plusargs <<< "+test=$test +seed=$seed ${periods[$index]}"
      key=${test}_$index
      [[ " ${periods[$index]} " =~ \ \+period_ns=([0-9.]+)\  ]] && key=${test}_${BASH_REMATCH[1]}

      # Release 1.2 once for each run and period
      if [ -z "${base_outcome[$key]:-}" ]; then
        run release_1.2 "$work/release_1.2/$key.log" "${plusargs[@]}"
        base_outcome[$key]=$outcome
        report release_1.2 "$key" "$outcome" "$work/release_1.2/$key.log"
      fi

      run "$name" "$work/$name/$key.log" "${plusargs[@]}"
      if [ "${base_outcome[$key]}" != pass ]; then
        result="not judged"
        missed=$((missed + 1))
      elif [ "$outcome" = fail ]; then
        result=caught
        caught=$((caught + 1))
      elif [ "$outcome" = pass ]; then
        result=missed
        missed=$((missed + 1))
      else
        result=$outcome
        missed=$((missed + 1))
      fi
      report "$name" "$key" "$result" "$work/$name/$key.log"
    done
  done
done

# A run that release 1.2 fails judges nothing, so it counts as failed
echo "bad designs: $caught passed, $missed failed" | tee -a "$summary"
[ $missed -eq 0 ]
