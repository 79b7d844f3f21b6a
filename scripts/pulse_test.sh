#!/usr/bin/env bash
# ----------------------------------------------------------------------
# pulse_test.sh: pulse and port test of both clock controllers
# ----------------------------------------------------------------------

# Exits 0 on a pass, 1 when a check misses and 2 when the test cannot run.
# --patch FILE applies a patch to the copy of the RTL, as patch -p1 from
# the project's root would.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/pulse
netlist=""
patches=()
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
    --patch)      patches+=("$2"); shift 2 ;;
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
if [ -n "$netlist" ] && [ ${#patches[@]} -gt 0 ]; then
  error "--patch takes the RTL, not a netlist"
fi

# The half period must be whole ps at the 1 ps time step, so the 7200
# grade's 1111 ps runs as 1110 ps
[[ $dfi_period_ps =~ ^[1-9][0-9]*$ ]] && [ $((dfi_period_ps % 2)) -eq 0 ] \
  || error "--dfi-period-ps takes an even number of ps, not $dfi_period_ps"

rm -rf "$work/src" "$work/files.f" "$work/pulse.log" "$work/patch.log" "$work/timing_checks.tsv" \
  "$work/timing_checks.tsv.raw"
mkdir -p "$work/src" || error "cannot create $work"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [ -n "$netlist" ]; then
  sources=$(python3 "$root/scripts/netlist_sim.py" prepare --netlist "$netlist" --work "$work/src") \
    || error "cannot prepare $netlist"
  mapped=$work/src/netlist.v
else
  sources=$(python3 "$root/scripts/netlist_sim.py" models) || error "no cell models"

  # The whole design runs, so that traffic passes while test_mode moves
  design=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || error "cannot read the RTL files in $root/design.json"
  copies=()
  for file in $design; do
    copy=$work/src/$file
    [ -f "$root/$file" ] || error "no $root/$file"
    mkdir -p "$(dirname "$copy")" && cp "$root/$file" "$copy" || error "cannot copy $root/$file"
    copies+=("$copy")
  done
  for patch_file in "${patches[@]}"; do
    [ -f "$patch_file" ] || error "no patch $patch_file"
    patch -s -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
      || error "cannot apply $patch_file: $(head -n 3 "$work/patch.log")"
  done

  # SLVT cells take their RVT twins' models
  for copy in "${copies[@]}"; do
    sed -i -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$copy" || error "cannot map $copy"
    sources="$sources"$'\n'"$copy"
  done
  controller=$(printf '%s\n' "${copies[@]}" | grep '/arb_clock_controller\.sv$')
  grep -q '\bu_test_mode_sync\b' "$controller" || error "no test_mode synchronizer in the controller"
  [ -f "$root/models/fakeregfile_32x46.sv" ] || error "no RAM model in $root/models"
  sources="$sources"$'\n'"$root/models/fakeregfile_32x46.sv"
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

mux_pin() {
  local pin=$2
  local found
  found=$(find_cell "$1") || return 1
  set -- $found
  case $1 in
    AO22*) echo "dut.$2 .$pin" ;;
    *)     echo "pulse test: $2 is a $1, not the AO22 of the mux" >&2; return 1 ;;
  esac
}

# Test mode synchronizer
# Both stages keep their RTL names. The second stage holds the complement,
# so the load test_mode_synced = 1 puts 1 into the first stage and 0 into
# the second. Each load prints the pin, the value, the flop's clock pin,
# its D pin and its QN pin, separated by bars.
sync_load() {
  local domain=$1
  local stage=$2
  local found
  local value="1'b1"
  [ "$stage" = 1 ] || value="1'b0"
  found=$(find_cell "u_clock_controller_$domain\\.u_test_mode_sync\\.sync_stage$stage") || return 1
  set -- $found
  case $1 in
    SDF*) echo "dut.$2 .SI|$value|dut.$2 .CLK|dut.$2 .D|dut.$2 .QN" ;;
    DFF*) echo "dut.$2 .D|$value|dut.$2 .CLK|dut.$2 .D|dut.$2 .QN" ;;
    *)    echo "pulse test: $2 is a $1, not a flop" >&2; return 1 ;;
  esac
}

defines=""
if [ -n "$netlist" ]; then
  probes=""
  force=""
  release=""
  index=0
  pclk_out=$(mux_pin "u_clock_mux_apb\\.u_mux" Y) || error "no pclk mux in $netlist"
  pclk_select=$(mux_pin "u_clock_mux_apb\\.u_mux" B2) || error "no pclk mux in $netlist"
  probes="\`define PULSE_PCLK_OUT $pclk_out"$'\n'
  probes="$probes\`define PULSE_PCLK_SELECT $pclk_select"$'\n'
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
    for stage in 1 2; do
      load=$(sync_load $domain $stage) || error "test_mode synchronizer of $domain missing in $netlist"
      IFS='|' read -r pin value clock data output <<< "$load"
      force="$force  force $pin = $value; \\"$'\n'
      release="$release  release $pin; \\"$'\n'
      if [ $stage = 1 ]; then
        probes="$probes\`define PULSE_${upper}_SYNC_CLK $clock"$'\n'
        probes="$probes\`define PULSE_${upper}_MODE_IN $data"$'\n'
        probes="$probes\`define PULSE_${upper}_STAGE1 (!$output)"$'\n'
      fi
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
parts="$root/tests/pulse/pulse_monitors.sv $root/tests/pulse/pulse_traffic.sv"
if [ -n "$sdf" ]; then
  printf '%s\n' $sources $parts "$root/tests/pulse/pulse_sdf_tb.sv" $defines > "$work/files.f"
  "$root/tools/simulate.sh" --sdf "$delays" pulse_sdf_tb.dut "$work/src/delays.sdf" \
    --checks-report "$work/timing_checks.tsv" "$work/files.f" pulse_sdf_tb "$log"
  status=$?
else
  printf '%s\n' $sources $parts "$root/tests/pulse/pulse_tb.sv" $defines > "$work/files.f"
  "$root/tools/simulate.sh" --zero-delay "$work/files.f" pulse_tb "$log"
  status=$?
fi

# ----------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------

summary=$(grep -oE 'PULSE RESULT (pass|fail).*' "$log" | tail -n 1)
case "$status:$summary" in
  0:"PULSE RESULT pass"* | 1:"PULSE RESULT fail errors="*) ;;
  3:*)
    error "the SDF did not annotate the whole netlist, log $log" ;;
  *)
    tail -n 20 "$log" >&2
    error "simulation did not complete (exit $status), log $log" ;;
esac

# Setup and hold violations are expected at the synchronizers, at the
# switch select flops, whose set and clear follow test_mode, and at flops
# whose clock runs while the tester moves scan_en, the neighbours move
# their inputs or a lockup latch passes another clock's data to a scan
# input, and are only counted. A width or period violation anywhere fails,
# and so does any violation at a pulse gate, at any time. The one exception
# is a width violation of a pclk flop, that is of no sink of the two fast
# trees, within 1 ns of a pclk pulse that the mux cut at a change of
# test_mode, which the bench prints. The bench prints the capture windows in
# ps too, as the report gives times, and a failing line tells if it falls
# in one.
timing_failed=0
if [ -n "$sdf" ]; then
  [ -f "$work/timing_checks.tsv" ] || error "no timing check report, log $log"
  awk -F '\t' -v sinks="$sinks" -v cut_reach=1000 '
    BEGIN {
      windows = 0
      cuts = 0
      while ((getline line < sinks) > 0) {
        split(line, field, "\t")
        gsub(/\\/, "", field[2])
        sink["pulse_sdf_tb.dut." field[2]] = 1
      }
    }
    FNR == NR {
      if ($0 ~ /^PULSE SDF capture window /) {
        split($0, field, " ")
        start[windows] = field[5]
        end[windows++] = field[6]
      }
      if ($0 ~ /^PULSE CUT pclk mux output /) {
        count = split($0, field, " ")
        cut_start[cuts] = field[count - 1]
        cut_end[cuts++] = field[count]
      }
      next
    }
    FNR == 1 { columns = NF; for (i = 1; i <= NF; i++) column[$i] = i; next }
    NF != columns || $column["time_ps"] !~ /^[0-9]+(\.[0-9]+)?$/ {
      printf "pulse test: cannot read line %d of the timing check report\n", FNR
      unread = 1
      exit
    }
    {
      kind = $column["check"]
      instance = $column["instance"]
      time_ps = $column["time_ps"]
      seen[kind]++
      captured = 0
      for (i = 0; i < windows; i++)
        if (time_ps + 0 >= start[i] && time_ps + 0 <= end[i]) captured = 1
      at_cut = 0
      if (kind ~ /width/ && !(instance in sink))
        for (i = 0; i < cuts; i++)
          if (time_ps + 0 >= cut_start[i] && time_ps + 0 <= cut_end[i] + cut_reach) at_cut = 1
      if (at_cut)
        pclk_cut++
      else if (kind ~ /width|period/ || instance ~ /u_pulse_gate/) {
        failed++
        if (failed <= 10)
          printf "pulse test: %s violation at %s, %s ps%s\n", kind, instance, time_ps,
                 captured ? ", in a capture window" : ""
      }
    }
    END {
      if (unread || !windows || !column["check"] || !column["instance"] || !column["time_ps"]) exit 2
      for (kind in seen) printf "pulse test: %d %s violations\n", seen[kind], kind
      if (pclk_cut) printf "pulse test: %d width violations of pclk flops at %d pclk pulses cut by the mux\n", pclk_cut, cuts
      if (failed) printf "pulse test: %d of them fail\n", failed
      exit (failed > 0)
    }' "$log" "$work/timing_checks.tsv"
  case $? in
    0) ;;
    1) timing_failed=1 ;;
    *) error "cannot read the capture windows in $log or the report $work/timing_checks.tsv" ;;
  esac
fi

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

grep -E '^PULSE (CLOCK|SDF|SWEEP|WIDTH|PORTS) ' "$log" | grep -v 'capture window' | sed -E 's/^PULSE (CLOCK |SDF )?/pulse test: /'
# The first message of each kind, whatever its times and counts, so that a
# fault found late in the run is shown beside the ones found early
if [ "$status" -ne 0 ]; then
  grep -iE '^error|assert' "$log" | awk '
    { kind = $0; gsub(/[0-9]+(\.[0-9]+)?/, "#", kind) }
    !(kind in seen) { seen[kind] = 1; print; if (++shown == 20) exit }'
  echo "pulse test: ${summary#PULSE RESULT }, log $log"
  echo "pulse test: FAIL"
  exit 1
fi
if [ $timing_failed -eq 1 ]; then
  echo "pulse test: ${summary#PULSE RESULT }, but timing checks failed, report $work/timing_checks.tsv"
  echo "pulse test: FAIL"
  exit 1
fi
echo "pulse test: ${summary#PULSE RESULT }, log $log"
echo "pulse test: PASS"
