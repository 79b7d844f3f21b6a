#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sweep.sh: seed-sweep builds and runs in poppy
# ----------------------------------------------------------------------

# Usage: tools/sweep.sh build FILELIST TOP WORK LOG
#        tools/sweep.sh run BINARY LOG LIMIT START SEED [plusargs]
# build compiles WORK/obj/bench through poppy's Verilator interface, with
# the options of the sign-off's bench. run starts one binary from the
# current folder with the start state START (zero, ones or random) and
# writes LOG and LOG.bench, the bench's own lines without the tool's
# report. run then prints "status N", where N is 124 on a time-out, and
# "error LINE" for the first error message of the tool itself. Both exit 2
# on a bad call, and build exits with the tool's status.

set -u

usage() {
  echo "usage: $0 build FILELIST TOP WORK LOG | run BINARY LOG LIMIT START SEED [plusargs]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
verb=$1
shift

case $verb in

  build)
    [ $# -eq 4 ] || usage
    file_list=$1
    top=$2
    work=$3
    log=$4
    [ -f "$file_list" ] || { echo "sweep.sh: no file list $file_list" >&2; exit 2; }
    rm -rf "$work/obj"
    mkdir -p "$work" || exit 2

    # Registers and memories take their start from +verilator+rand+reset
    # at run time, which needs the unique settings here
    timeout "${SWEEP_BUILD_LIMIT:-1800}" "${POPPY:-poppy}" verilate --binary --timing --threads 1 \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique \
      -j "${SWEEP_BUILD_THREADS:-4}" -CFLAGS -O1 \
      --top-module "$top" --Mdir "$work/obj" -o bench -f "$file_list" > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] && [ ! -x "$work/obj/bench" ] && status=1
    exit $status
    ;;

  run)
    [ $# -ge 5 ] || usage
    binary=$1
    log=$2
    limit=$3
    start=$4
    seed=$5
    shift 5
    case $start in
      zero)   reset=0 ;;
      ones)   reset=1 ;;
      random) reset=2 ;;
      *)      usage ;;
    esac
    [ -x "$binary" ] || { echo "sweep.sh: no binary $binary" >&2; exit 2; }
    [[ $seed =~ ^[1-9][0-9]*$ ]] || usage

    timeout -k 10 "$limit" "$binary" "+verilator+rand+reset+$reset" "+verilator+seed+$seed" "$@" \
      > "$log" 2>&1 < /dev/null
    status=$?

    # The closing report of the tool, here or after the bench's last line
    report='^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )'
    grep -vE "$report" "$log" > "$log.bench"
    echo "status $status"
    grep -m 1 -E '%(Error|Fatal)|Assertion failed' "$log" | sed 's/^/error /'
    exit 0
    ;;

  *)
    usage ;;
esac
