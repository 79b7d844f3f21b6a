# ----------------------------------------------------------------------
# eco_route.tcl: extracted repair in every mode after routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_groups.tcl]

set ::block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set report $::env(REPORTS_DIR)/5_3_eco.rpt

# ----------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------

# Every mode is loaded at once, each with its slow and fast scene, so that
# a repair for one mode is timed in the others too and none undoes another.
# The files come from mode_sdc.tcl, one session a mode.
set_mode func
read_sdc $results/5_2_func.sdc
foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc $results/5_2_$mode.sdc
}
set_mode func

set ::scenes {
  func    slow         func    fast
  shift   shift_slow   shift   shift_fast
  capture capture_slow capture capture_fast
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst slack over all path groups of one scene, empty if none is timed
proc scene_worst {side scene} {
  set worst ""
  dict for {group slacks} [group_slacks $side $scene 1] {
    if {$slacks ne "" && ($worst eq "" || [lindex $slacks 0] < $worst)} {
      set worst [lindex $slacks 0]
    }
  }
  return $worst
}

proc scene_table {} {
  set rows {}
  foreach {mode scene} $::scenes {
    lappend rows [list $mode $scene [scene_worst max $scene] [scene_worst min $scene]]
  }
  return $rows
}

proc signal_wire_um {} {
  set length 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  expr {$length / double([$::block getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

extract_routed $results/5_3_eco_before.spef
set before_rows  [scene_table]
set before_cells [llength [$::block getInsts]]
set before_wire  [signal_wire_um]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired to a margin over the specification's uncertainty,
# because sign-off extracts afresh and reads a few ps apart, and flat
# timing at the chip's top level reads hold inside a block some 5 ps
# worse than the block alone. Setup is taken back up to a margin where
# routing has cost it.
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------

extract_routed $results/5_3_eco_after.spef
set after_rows  [scene_table]
set after_cells [llength [$::block getInsts]]
set after_wire  [signal_wire_um]

set handle [open $report w]
puts $handle [format "%-8s %-13s %12s %12s %12s %12s" mode scene setup_before setup_after hold_before hold_after]
foreach before $before_rows after $after_rows {
  lassign $before mode scene setup_before hold_before
  lassign $after  -    -     setup_after  hold_after
  puts $handle [format "%-8s %-13s %12s %12s %12s %12s" $mode $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $handle [format "cells %d to %d (%+d)" $before_cells $after_cells [expr {$after_cells - $before_cells}]]
puts $handle [format "signal wire %.1f um to %.1f um (%+.1f um)" $before_wire $after_wire [expr {$after_wire - $before_wire}]]
close $handle
puts [read [set handle [open $report]]]
close $handle

# A scene that misses after the repair stops the flow here
foreach row $after_rows {
  lassign $row mode scene setup hold
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 980 "Scene $scene of mode $mode has no timed path after the repair."
  }
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 981 "Scene $scene of mode $mode misses after the repair: setup $setup ps, hold $hold ps."
  }
}

file delete $results/5_3_eco_before.spef $results/5_3_eco_after.spef
