#!/usr/bin/env bash
# ----------------------------------------------------------------------
# views_sdc_check.sh: one hand-off SDC read away from the project
# ----------------------------------------------------------------------

# Usage: scripts/views_sdc_check.sh SDC NETLIST WORK LIBERTY...
# Exits 1 on a warning or error while the constraints are read, and 2
# when the check cannot run.

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 SDC NETLIST WORK LIBERTY..." >&2
  exit 2
fi
sdc=$1
netlist=$2
work=$3
shift 3

for path in "$sdc" "$netlist" "$@"; do
  if [ ! -r "$path" ]; then
    echo "views_sdc_check: cannot read $path" >&2
    exit 2
  fi
done

# The folder holds only the netlist and the constraints
rm -rf "$work"
mkdir -p "$work"
cp "$sdc" "$work/constraints.sdc"
cp "$netlist" "$work/normanby_arb.v"
libs=$(for lib in "$@"; do realpath "$lib"; done | tr '\n' ' ')
script=$(realpath "$(dirname "$0")/views_sdc_check.tcl")

(cd "$work" && VIEWS_LIBS="$libs" sta -no_splash -threads 1 -exit "$script") > "$work/sdc_check.log" 2>&1
status=$?
read_part=$(sed -n '/^views_sdc_check: constraints/,$p' "$work/sdc_check.log")
echo "$read_part"

if ! grep -q '^views_sdc_check: constraints' "$work/sdc_check.log"; then
  tail -n 20 "$work/sdc_check.log"
  echo "views_sdc_check: $(basename "$sdc") not read: FAIL"
  exit 2
fi
if [ $status -ne 0 ] || echo "$read_part" | grep -qiE 'warning|error'; then
  echo "views_sdc_check: $(basename "$sdc") reads with warnings or errors: FAIL"
  exit 1
fi
echo "views_sdc_check: $(basename "$sdc") reads on its own: PASS"
