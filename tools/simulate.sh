#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh: run one four-state simulation in poppy
# ----------------------------------------------------------------------

# Usage: tools/simulate.sh [--zero-delay | --sdf min|max SCOPE SDF [--checks-report TSV]]
#          FILELIST TOP LOG [plusargs]
# Exits with the simulator's status, 124 on a time-out, 2 on a bad call and
# 3 when the SDF leaves a cell or a cell delay unannotated or the timing
# check report cannot be read.

set -u

usage() {
  echo "usage: $0 [--zero-delay | --sdf min|max SCOPE SDF [--checks-report TSV]] FILELIST TOP LOG [plusargs]" >&2
  exit 2
}

timing=()
sdf=""
checks_report=""
while [ $# -gt 0 ]; do
  case $1 in
    --zero-delay)
      timing+=(-nospecify)
      shift ;;
    --sdf)
      [ $# -ge 4 ] || usage
      case $2 in min|max) ;; *) usage ;; esac
      [ -f "$4" ] || { echo "simulate.sh: no SDF $4" >&2; exit 2; }
      timing+=(-sdf "$2:$3=$4")
      sdf=$4
      shift 4 ;;
    --checks-report)
      [ $# -ge 2 ] || usage
      checks_report=$2
      rm -f "$checks_report"
      # The checks only report, and their notifiers stay still, so a
      # violation never turns a value unknown
      timing+=(-tchk_report "$checks_report.raw")
      shift 2 ;;
    *)
      break ;;
  esac
done

[ $# -ge 3 ] || usage
file_list=$1
top=$2
log=$3
shift 3

if [ ! -f "$file_list" ]; then
  echo "simulate.sh: no file list $file_list" >&2
  exit 2
fi

# Wall-clock limit in seconds, so that a hung run fails instead of stalling make
time_limit=${SIMULATE_TIME_LIMIT:-1200}

timeout "$time_limit" "${POPPY:-poppy}" sim "${timing[@]}" --threads 1 --build-threads "${SIMULATE_BUILD_THREADS:-4}" \
  -f "$file_list" --top "$top" "$@" > "$log" 2>&1
status=$?

# A file that matches no cell would leave a zero-delay run that passes, so
# every cell and every cell delay must be annotated.
if [ -n "$sdf" ] && [ $status -le 1 ]; then
  summary=$(grep -m 1 '^\[sdf\] ' "$log")
  cells='cells ([0-9]+)/([0-9]+) matched \(0 not found, 0 CELLTYPE mismatch\)'
  paths='IOPATH ([0-9]+) \(([0-9]+) applied\)'
  if ! [[ $summary =~ $cells && ${BASH_REMATCH[1]} -gt 0 && ${BASH_REMATCH[1]} -eq ${BASH_REMATCH[2]} ]] ||
     ! [[ $summary =~ $paths && ${BASH_REMATCH[1]} -gt 0 && ${BASH_REMATCH[1]} -eq ${BASH_REMATCH[2]} ]]; then
    echo "simulate.sh: $sdf not fully annotated: ${summary:-no annotation report}" | tee -a "$log" >&2
    exit 3
  fi
fi
# The violations as time_ps, instance and check, whatever the report's unit
if [ -n "$checks_report" ] && [ $status -le 1 ]; then
  unit=$(grep -m 1 -oE '^\[tchk\] .*unit 1(fs|ps|ns)' "$log" | grep -oE '(fs|ps|ns)$')
  case $unit in
    fs) scale=0.001 ;;
    ps) scale=1 ;;
    ns) scale=1000 ;;
    *)  echo "simulate.sh: no timing check unit in $log" >&2; exit 3 ;;
  esac
  awk -F '\t' -v scale="$scale" '
    NR == 1 {
      for (i = 1; i <= NF; i++) column[$i] = i
      if (!column["t"] || !column["instance"] || !column["check"]) exit 1
      print "time_ps\tinstance\tcheck"
      next
    }
    { printf "%.3f\t%s\t%s\n", $column["t"] * scale, $column["instance"], $column["check"] }
  ' "$checks_report.raw" > "$checks_report" || {
    echo "simulate.sh: cannot read the timing check report $checks_report.raw" >&2
    rm -f "$checks_report"
    exit 3
  }
fi
exit $status
