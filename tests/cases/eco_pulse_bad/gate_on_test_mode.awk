# ----------------------------------------------------------------------
# gate_on_test_mode.awk: pulse gates' test enable on the raw test_mode
# ----------------------------------------------------------------------

# Run on the netlist twice. The first pass finds the QN net of each
# controller's second synchronizer stage. The second moves the inverter
# that takes that net onto test_mode, which gives the gate of release 1.1,
# gate_open = !test_mode || scan_selected. Exits 1 unless exactly two
# inverters moved.

FNR == NR {
  if ($0 ~ /\\u_clock_controller_(dfi|noc)\.u_test_mode_sync\.sync_stage2\$/)
    stage = 1
  if (stage && match($0, /\.QN\([^()]*\)/)) {
    stage_net[substr($0, RSTART + 4, RLENGTH - 5)] = 1
    stage = 0
  }
  next
}

/^ *INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / {
  inverter = 1
}

inverter && match($0, /\.A\([^()]*\)/) {
  if (substr($0, RSTART + 3, RLENGTH - 4) in stage_net) {
    $0 = substr($0, 1, RSTART - 1) ".A(test_mode)" substr($0, RSTART + RLENGTH)
    moved++
  }
}

inverter && /;/ {
  inverter = 0
}

{ print }

END {
  if (moved != 2)
    exit 1
}
