#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bench.sh: testbench on a copy of the RTL in poppy
# ----------------------------------------------------------------------

# Usage: tools/bench.sh build WORK RTL_DIR TB_DIR
#        tools/bench.sh run WORK LOG [plusargs]
# build compiles the testbench of design.json, with its RTL files taken from
# RTL_DIR and its bench files from TB_DIR, into WORK/obj/bench through
# poppy's Verilator interface, with the options of the sign-off's bench. It
# exits with the tool's status, 124 on a time-out and 2 on a bad call.
# run starts that binary in the project folder and writes LOG, whose first
# line holds the plusargs. It exits 0 when the run finished, 1 when a failed
# assertion stopped it (named in the last line of LOG), 124 on a time-out,
# 2 on a bad call and 3 on any other end.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

error() {
  echo "bench.sh: $*" >&2
  exit 2
}

usage() {
  echo "usage: $0 build WORK RTL_DIR TB_DIR | run WORK LOG [plusargs]" >&2
  exit 2
}

# Wall-clock limit in seconds for each build and each run
time_limit=${BENCH_TIME_LIMIT:-600}

# Files of design.json, one a line: the RTL's, or with an argument the
# bench's
design_files() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d[sys.argv[2]]["files"] if len(sys.argv) > 2 else d["files"]))' \
    "$root/design.json" "$@"
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

build() {
  local work=$1
  local rtl=$2
  local tb=$3
  local sources=()
  local models=()
  local file
  local status

  [ -d "$rtl" ] || error "no RTL folder $rtl"
  [ -d "$tb" ] || error "no bench folder $tb"
  rm -rf "$work/src" "$work/obj" "$work/build.log"
  mkdir -p "$work/src" || error "cannot create $work"

  # The kit models RVT cells only, and the SLVT clock cells share their
  # function, so the copies take the RVT names
  while read -r file; do
    [ -f "$rtl/$(basename "$file")" ] || error "no $(basename "$file") in $rtl"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$rtl/$(basename "$file")" > "$work/src/$(basename "$file")" \
      || error "cannot map $file"
    sources+=("$work/src/$(basename "$file")")
  done < <(design_files)
  [ ${#sources[@]} -gt 0 ] || error "no RTL files in design.json"
  while read -r file; do
    [ -f "$tb/$(basename "$file")" ] || error "no $(basename "$file") in $tb"
    sources+=("$tb/$(basename "$file")")
  done < <(design_files bench)
  mapfile -t models < <(python3 "$root/scripts/netlist_sim.py" models)
  [ ${#models[@]} -gt 0 ] || error "no cell models"

  # The sign-off's bench options. The kit models carry specify blocks,
  # which this build ignores, so their warning is off.
  timeout "$time_limit" "${POPPY:-poppy}" verilate --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "${TOOL_THREADS:-4}" --top-module normanby_arb_tb --Mdir "$work/obj" -o bench \
    "${models[@]}" "$root/models/fakeregfile_32x46.sv" "${sources[@]}" \
    > "$work/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 20 "$work/build.log" >&2
    exit $status
  fi
  [ -x "$work/obj/bench" ] || { echo "bench.sh: no binary in $work/obj" >&2; exit 1; }
}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

# Registers start from the same random values in every run
run() {
  local work=$1
  local log=$2
  shift 2
  local plusargs=(+verilator+seed+1 "$@")
  local status
  local message

  [ -x "$work/obj/bench" ] || error "no bench in $work/obj"
  mkdir -p "$(dirname "$log")" || error "cannot create the folder of $log"
  work=$(cd "$work" && pwd)
  log=$(cd "$(dirname "$log")" && pwd)/$(basename "$log")
  echo "plusargs: ${plusargs[*]}" > "$log"

  # A crash leaves no core file in the project folder
  cd "$root" || error "cannot enter $root"
  ulimit -c 0
  timeout "$time_limit" "$work/obj/bench" "${plusargs[@]}" >> "$log" 2>&1
  status=$?

  # A failed assertion stops the simulation with status 1
  message=$(grep -m 1 'Assertion failed' "$log")
  case $status in
    0|124)
      exit $status ;;
    1)
      if [ -n "$message" ]; then
        echo "bench.sh: failed assertion: $message" >> "$log"
        exit 1
      fi ;;
  esac
  echo "bench.sh: run ended with status $status" >> "$log"
  exit 3
}

[ $# -ge 1 ] || usage
case $1 in
  build)
    [ $# -eq 4 ] || usage
    build "$2" "$3" "$4" ;;
  run)
    [ $# -ge 3 ] || usage
    shift
    run "$@" ;;
  *)
    usage ;;
esac
