#!/usr/bin/env bash
# ----------------------------------------------------------------------
# pulse_test.sh: zero-delay pulse test of both clock controllers
# ----------------------------------------------------------------------

# Exits 0 on a pass, 1 when a check misses and 2 when the test cannot run.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/pulse
netlist=""
controller=$root/rtl/arb_clock_controller.sv
sdf=""
delays=max
sinks=""
dfi_period_ps=1110

error() {
  echo "pulse test: $*" >&2
  echo "pulse test: ERROR"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)    netlist=$2; shift 2 ;;
    --controller) controller=$2; shift 2 ;;
    --work)       work=$2; shift 2 ;;
    --sdf)        sdf=$2; shift 2 ;;
    --delays)     delays=$2; shift 2 ;;
    --sinks)      sinks=$2; shift 2 ;;
    --dfi-period-ps) dfi_period_ps=$2; shift 2 ;;
    *)            error "unknown argument $1" ;;
  esac
done

if [ -n "$sdf" ]; then
  [ -n "$netlist" ] || error "--sdf needs --netlist"
  [ -f "$sdf" ] || error "no SDF $sdf"
  [ -s "$sinks" ] || error "no sink list ${sinks:-given}"
  case $delays in min|max) ;; *) error "--delays takes min or max, not $delays" ;; esac
fi

# The half period must be whole ps at the 1 ps time step, so the 7200
# grade's 1111 ps runs as 1110 ps
[[ $dfi_period_ps =~ ^[1-9][0-9]*$ ]] && [ $((dfi_period_ps % 2)) -eq 0 ] \
  || error "--dfi-period-ps takes an even number of ps, not $dfi_period_ps"

rm -rf "$work/src" "$work/files.f" "$work/pulse.log" "$work/timing_checks.tsv" "$work/timing_checks.tsv.raw"
mkdir -p "$work/src" || error "cannot create $work"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [ -n "$netlist" ]; then
  sources=$(python3 "$root/scripts/netlist_sim.py" prepare --netlist "$netlist" --work "$work/src") \
    || error "cannot prepare $netlist"
  mapped=$work/src/netlist.v
else
  [ -f "$controller" ] || error "no $controller"
  sources=$(python3 "$root/scripts/netlist_sim.py" models) || error "no cell models"
  for file in "$root/rtl/arb_sync.sv" "$root/rtl/arb_clock_gate.sv" "$root/rtl/arb_clock_switch.sv" "$controller"; do
    [ -f "$file" ] || error "no $file"
    copy=$work/src/$(basename "$file")
    # SLVT cells take their RVT twins' models
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$copy" || error "cannot map $file"
    sources="$sources"$'\n'"$copy"
  done
fi

# ----------------------------------------------------------------------
# Netlist probes
# ----------------------------------------------------------------------

# Register cells keep their RTL names with a suffix from synthesis. The
# value is forced onto the pin that the last shift edge samples: SI on a
# scan flop, D on a plain one.
find_cell() {
  local pattern=$1
  local found
  found=$(grep -oE "^\s*[A-Za-z0-9_]+\s+\\\\$pattern[^ ]*\s+\(" "$mapped" | awk '{print $1, $2}')
  if [ "$(echo "$found" | grep -c .)" -ne 1 ]; then
    echo "pulse test: expected one cell named $pattern, found: ${found:-none}" >&2
    return 1
  fi
  echo "$found"
}

load_pin() {
  local found
  found=$(find_cell "$1") || return 1
  set -- $found
  case $1 in
    SDF*) echo "dut.$2 .SI" ;;
    DFF*) echo "dut.$2 .D" ;;
    *)    echo "pulse test: $2 is a $1, not a flop" >&2; return 1 ;;
  esac
}

gate_pin() {
  local pin=$2
  local found
  found=$(find_cell "$1") || return 1
  set -- $found
  case $1 in
    ICG*) echo "dut.$2 .$pin" ;;
    *)    echo "pulse test: $2 is a $1, not a clock gate" >&2; return 1 ;;
  esac
}

defines=""
if [ -n "$netlist" ]; then
  probes=""
  force=""
  release=""
  index=0
  for domain in dfi noc; do
    prefix="u_clock_controller_$domain\\."
    upper=${domain^^}
    switched=$(gate_pin "${prefix}u_pulse_gate\\.u_icg" CLK) || error "no pulse gate in $netlist"
    output=$(gate_pin "${prefix}u_pulse_gate\\.u_icg" GCLK) || error "no pulse gate in $netlist"
    probes="$probes\`define PULSE_${upper}_SWITCHED $switched"$'\n'
    probes="$probes\`define PULSE_${upper}_OUT $output"$'\n'
    for entry in "double_pulse:load_double[$index]" \
                 "pulse_count\\[0\\]:load_count[$index][0]" \
                 "pulse_count\\[1\\]:load_count[$index][1]" \
                 "u_trigger_sync\\.sync_stage1:load_sync[$index][1]" \
                 "u_trigger_sync\\.sync_stage2:load_sync[$index][0]"; do
      pin=$(load_pin "$prefix${entry%%:*}") || error "controller flop missing in $netlist"
      force="$force  force $pin = ${entry#*:}; \\"$'\n'
      release="$release  release $pin; \\"$'\n'
    done
    index=$((index + 1))
  done
  {
    echo "// Probes of $(basename "$netlist")"
    printf '%s' "$probes"
    echo '`define PULSE_LOAD_FORCE \'
    printf '%s\n' "${force%' \'$'\n'}"
    echo '`define PULSE_LOAD_RELEASE \'
    printf '%s\n' "${release%' \'$'\n'}"
  } > "$work/src/pulse_state.svh" || error "cannot write $work/src/pulse_state.svh"
  defines="+define+PULSE_NETLIST"$'\n'"+incdir+$work/src"
fi

# ----------------------------------------------------------------------
# Delays and sinks
# ----------------------------------------------------------------------

# The SDF copy names the RVT twins, as the netlist copy does. Sink names
# lose the database's escapes and become escaped Verilog names.
if [ -n "$sdf" ]; then
  sed -E 's/^(  \(CELLTYPE "[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)"\)/\1R")/' "$sdf" > "$work/src/delays.sdf" \
    || error "cannot copy $sdf"
  awk -F '\t' '
    $1 != "dfi" && $1 != "noc" { bad = 1; exit }
    {
      name = $2
      gsub(/\\/, "", name)
      index_of = count[$1]++
      line[$1, index_of] = sprintf("assign %s_sink[%d] = dut.\\%s .%s;", $1, index_of, name, $3)
    }
    END {
      if (bad || !count["dfi"] || !count["noc"]) exit 1
      printf "// Sink clock pins, written by scripts/pulse_test.sh from %s\n", FILENAME
      printf "localparam int DFI_SINKS = %d;\nlocalparam int NOC_SINKS = %d;\n", count["dfi"], count["noc"]
      printf "wire [DFI_SINKS-1:0] dfi_sink;\nwire [NOC_SINKS-1:0] noc_sink;\n"
      for (i = 0; i < count["dfi"]; i++) print line["dfi", i]
      for (i = 0; i < count["noc"]; i++) print line["noc", i]
    }' "$sinks" > "$work/src/pulse_sinks.svh" || error "cannot read the sinks of both trees from $sinks"
fi

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

log=$work/pulse.log
defines="$defines"$'\n'"+define+PULSE_DFI_PERIOD_PS=$dfi_period_ps"
if [ -n "$sdf" ]; then
  printf '%s\n' $sources "$root/tests/pulse/pulse_sdf_tb.sv" $defines > "$work/files.f"
  "$root/tools/simulate.sh" --sdf "$delays" pulse_sdf_tb.dut "$work/src/delays.sdf" \
    --checks-report "$work/timing_checks.tsv" "$work/files.f" pulse_sdf_tb "$log"
  status=$?
else
  printf '%s\n' $sources "$root/tests/pulse/pulse_tb.sv" $defines > "$work/files.f"
  "$root/tools/simulate.sh" --zero-delay "$work/files.f" pulse_tb "$log"
  status=$?
fi

# ----------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------

# Setup and hold violations are expected at the synchronizers, at flops
# whose clock runs while the tester moves scan_en, and at the pulse gates
# when test_mode changes, and are only counted. A width or period violation
# anywhere fails, and so does any violation at a pulse gate inside a capture
# window. The bench prints the windows in ps, as the report gives times.
timing_failed=0
if [ -n "$sdf" ] && [ "$status" -eq 0 ]; then
  [ -f "$work/timing_checks.tsv" ] || error "no timing check report, log $log"
  awk -F '\t' '
    BEGIN { windows = 0 }
    FNR == NR {
      if ($0 ~ /^PULSE SDF capture window /) {
        split($0, field, " ")
        start[windows] = field[5]
        end[windows++] = field[6]
      }
      next
    }
    FNR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
    {
      kind = $column["check"]
      seen[kind]++
      captured = 0
      if ($column["instance"] ~ /u_pulse_gate/)
        for (i = 0; i < windows; i++)
          if ($column["time_ps"] + 0 >= start[i] && $column["time_ps"] + 0 <= end[i]) captured = 1
      if (kind ~ /width|period/ || captured) {
        failed++
        if (failed <= 10) printf "pulse test: %s violation at %s, %s ps\n", kind, $column["instance"], $column["time_ps"]
      }
    }
    END {
      if (!windows || !column["check"] || !column["instance"] || !column["time_ps"]) exit 2
      for (kind in seen) printf "pulse test: %d %s violations\n", seen[kind], kind
      exit (failed > 0)
    }' "$log" "$work/timing_checks.tsv"
  case $? in
    0) ;;
    1) timing_failed=1 ;;
    *) error "cannot read the capture windows in $log or the report $work/timing_checks.tsv" ;;
  esac
fi

summary=$(grep -oE 'PULSE RESULT (pass|fail).*' "$log" | tail -n 1)
grep -E '^PULSE (CLOCK|SDF) ' "$log" | grep -v 'capture window' | sed -E 's/^PULSE (CLOCK|SDF) /pulse test: /'
case "$timing_failed:$status:$summary" in
  1:0:"PULSE RESULT pass"*)
    echo "pulse test: ${summary#PULSE RESULT }, but timing checks failed, report $work/timing_checks.tsv"
    echo "pulse test: FAIL"
    exit 1 ;;
  0:0:"PULSE RESULT pass"*)
    echo "pulse test: ${summary#PULSE RESULT }, log $log"
    echo "pulse test: PASS"
    exit 0 ;;
  *:1:"PULSE RESULT fail errors="*)
    grep -iE '^error|assert' "$log" | head -n 20
    echo "pulse test: ${summary#PULSE RESULT }, log $log"
    echo "pulse test: FAIL"
    exit 1 ;;
  *:3:*)
    error "the SDF did not annotate the whole netlist, log $log" ;;
  *)
    tail -n 20 "$log" >&2
    error "simulation did not complete (exit $status), log $log" ;;
esac
