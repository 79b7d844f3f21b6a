# ----------------------------------------------------------------------
# views_flat.tcl: flat port slacks, one mode and corner
# ----------------------------------------------------------------------

# A missing input or an unmeasured port stops the script with exit code 2
# and leaves no table.

proc fail {message} {
  puts stderr "views_flat: $message"
  exit 2
}

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_DEF VIEWS_SPEF VIEWS_LEFS VIEWS_LIBS VIEWS_ROOT VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $::env(VIEWS_LEFS) $::env(VIEWS_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set constraints constraints
if {[info exists ::env(VIEWS_CONSTRAINTS)] && $::env(VIEWS_CONSTRAINTS) ne ""} {
  set constraints $::env(VIEWS_CONSTRAINTS)
}
file delete $::env(VIEWS_TABLE)

# ----------------------------------------------------------------------
# Design as signed off
# ----------------------------------------------------------------------

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEWS_ROOT)
read_sdc $constraints/$mode.sdc
cd $here

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# Reference arrivals are early and late rising arrivals at the register
# that at_mean_arrival chose for each clock.
set rows {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  sta::with_output_to_variable report [list report_arrival -digits 4 $::clock_arrival::chosen($key)]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    fail "no rising arrival of $clock at $label:\n$report"
  }
  lappend rows [list reference $clock $label $early $late]
}
if {![llength $rows]} {
  fail "no reference register was chosen in $mode"
}

# An input whose net reaches no cell has no path, and its slack property
# is no slack. It is written as unread.
set block [ord::get_db_block]
foreach object [get_ports {ig* eg* apb_* irq scan_in* scan_out*}] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set net [[$block findBTerm $port] getNet]
  if {$direction eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend rows [list unread $direction $port 0 0]
    continue
  }
  set setup [get_property $object slack_max]
  set hold  [get_property $object slack_min]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value]} {
      fail "slack of $port is '$value'"
    }
  }
  lappend rows [list port $direction $port $setup $hold]
}

set partial $::env(VIEWS_TABLE).partial
set handle [open $partial w]
puts $handle "# kind\tclock_or_direction\tname\tearly_or_setup_ps\tlate_or_hold_ps"
foreach row $rows {
  lassign $row kind what name first second
  puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f" $kind $what $name $first $second]
}
close $handle
file rename -force $partial $::env(VIEWS_TABLE)
puts "views_flat: $mode $corner, [llength $rows] rows in $::env(VIEWS_TABLE)"
