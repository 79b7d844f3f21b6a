#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bad_designs.sh: bench runs that must catch each planted fault
# ----------------------------------------------------------------------

# Usage: tests/bad/bad_designs.sh --work DIR --source DIR --seed N
#          --period 'PLUSARGS' [--period ...] [--expect NAME=PATTERN ...]
#          NAME=RUN[,RUN] ...
# Builds the bench on the design in --source (its rtl and tb folders) and
# on each design NAME, a copy of its rtl folder in --work with
# tests/bad/NAME.patch, then runs every RUN at every period on both. The
# builds take the port takes probe of tests/probe, as the seed sweep's RTL
# builds do. A design is caught when each of its runs ends in BENCH FAIL or
# a failed assertion, with an error line that matches its --expect pattern,
# while the design as it is passes the same run. Exits 0 when every run is
# caught, 1 when one is not or the design as it is does not pass it, and 2
# when the check cannot start or a build fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
simulator="$root/tools/sweep.sh"
probe="$root/tests/probe/port_takes.sv"
work=""
source=""
seed=""
periods=()
designs=()
declare -A expected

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
    --expect) expected[${2%%=*}]=${2#*=}; shift 2 ;;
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
  [ -n "${expected[${design%%=*}]:-}" ] || error "no --expect for ${design%%=*}"
done
mkdir -p "$work" || error "cannot create $work"
work=$(cd "$work" && pwd)
source=$(cd "$source" && pwd)

# ----------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------

# Files of design.json, one a line: the RTL's, or with an argument the
# bench's
design_files() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d[sys.argv[2]]["files"] if len(sys.argv) > 2 else d["files"]))' \
    "$root/design.json" "$@"
}

# The kit models RVT cells only, and the SLVT clock cells share their
# function, so the copies take the RVT names. A design that does not patch
# or build is an error of this check, never a catch.
build() {
  local name=$1
  local rtl=$2
  local folder=$work/$name
  local file
  rm -rf "$folder/src" "$folder/obj"
  mkdir -p "$folder/src" || error "cannot create $folder"
  python3 "$root/scripts/netlist_sim.py" models > "$folder/files.f" || error "no cell models"
  echo "$root/models/fakeregfile_32x46.sv" >> "$folder/files.f"
  while read -r file; do
    [ -f "$rtl/$(basename "$file")" ] || error "no $(basename "$file") in $rtl"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$rtl/$(basename "$file")" > "$folder/src/$(basename "$file")" \
      || error "cannot map $file"
    echo "$folder/src/$(basename "$file")" >> "$folder/files.f"
  done < <(design_files)
  while read -r file; do
    [ -f "$source/tb/$(basename "$file")" ] || error "no $(basename "$file") in $source/tb"
    echo "$source/tb/$(basename "$file")" >> "$folder/files.f"
  done < <(design_files bench)
  echo "$probe" >> "$folder/files.f"
  bash "$simulator" build "$folder/files.f" normanby_arb_tb "$folder" "$folder/build.log" \
    || { tail -n 20 "$folder/build.log" >&2; error "the bench did not build on $name"; }
  echo "built $name"
}

build release_1.4 "$source/rtl"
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

# One run of one build, from a start of zeros. Sets its outcome, pass, fail
# (BENCH FAIL or a failed assertion) or error (a time-out, a crash or no
# verdict), its error lines and the first of them.
outcome=""
errors=""
first_error=""

run() {
  local name=$1
  local log=$2
  shift 2
  local answer
  local status
  local verdict

  mkdir -p "$(dirname "$log")"
  answer=$(cd "$root" && bash "$simulator" run "$work/$name/obj/bench" "$log" "${BAD_TIME_LIMIT:-300}" zero 1 "$@")
  status=$(sed -n 's/^status //p' <<< "$answer")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log.bench" | tail -n 1)
  errors=$( { grep -E '^ERROR' "$log.bench"; sed -n 's/^error //p' <<< "$answer"; } | cut -c1-240)
  first_error=$(head -n 1 <<< "$errors")
  if { [ "$status" = 0 ] || [ "$status" = 1 ]; } && { [[ $verdict == "BENCH FAIL"* ]] || grep -q 'Assertion failed' <<< "$answer"; }; then
    outcome=fail
  elif [ "$status" = 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$first_error" ]; then
    outcome=pass
  else
    outcome="error (status ${status:-none}, ${verdict:-no verdict})"
  fi
}

declare -A base_outcome
caught=0
missed=0
summary=$work/summary.txt
: > "$summary"

# One line for each run, and below it the error line of the check that
# caught it, or else the first error line
report() {
  local name=$1
  local key=$2
  local result=$3
  local line=$4
  shift 4
  printf '%-20s %-15s %-22s %s\n' "$name" "$key" "$result" "$*" | tee -a "$summary"
  [ -z "$line" ] || printf '%-20s %s\n' "" "$line" | tee -a "$summary"
}

printf '%-20s %-15s %-22s %s\n' design run result plusargs | tee -a "$summary"
for design in "${designs[@]}"; do
  name=${design%%=*}
  IFS=, read -r -a runs <<< "${design#*=}"
  for test in "${runs[@]}"; do
    for index in "${!periods[@]}"; do
      read -r -a plusargs <<< "+test=$test +seed=$seed ${periods[$index]}"
      key=${test}_$index
      [[ " ${periods[$index]} " =~ \ \+period_ns=([0-9.]+)\  ]] && key=${test}_${BASH_REMATCH[1]}

      # The design as it is, once for each run and period
      if [ -z "${base_outcome[$key]:-}" ]; then
        run release_1.4 "$work/release_1.4/$key.log" "${plusargs[@]}"
        base_outcome[$key]=$outcome
        report release_1.4 "$key" "$outcome" "$first_error" "${plusargs[@]}"
      fi

      run "$name" "$work/$name/$key.log" "${plusargs[@]}"
      by=$(grep -m 1 -E -- "${expected[$name]}" <<< "$errors")
      if [ "${base_outcome[$key]}" != pass ]; then
        result="not judged"
        line=$first_error
        missed=$((missed + 1))
      elif [ "$outcome" = fail ] && [ -n "$by" ]; then
        result=caught
        line=$by
        caught=$((caught + 1))
      elif [ "$outcome" = fail ]; then
        result="caught by another"
        line=$first_error
        missed=$((missed + 1))
      else
        result=$outcome
        line=$first_error
        [ "$outcome" = pass ] && result=missed
        missed=$((missed + 1))
      fi
      report "$name" "$key" "$result" "$line" "${plusargs[@]}"
    done
  done
done

# A run that the design as it is fails judges nothing, so it counts as
# failed, and so does a catch by another check than the one named
echo "bad designs: $caught passed, $missed failed" | tee -a "$summary"
[ $missed -eq 0 ]
