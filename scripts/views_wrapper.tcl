# ----------------------------------------------------------------------
# views_wrapper.tcl: port slacks of one timing model in a wrapper
# ----------------------------------------------------------------------

proc fail {message} {
  puts stderr "views_wrapper: $message"
  exit 2
}

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_MODEL VIEWS_NETLIST VIEWS_DRIVER_LIB VIEWS_FLAT
              VIEWS_ROOT VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(VIEWS_MODEL) $::env(VIEWS_NETLIST) $::env(VIEWS_DRIVER_LIB) $::env(VIEWS_FLAT)] {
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
# Reference arrivals of the flat layout
# ----------------------------------------------------------------------

set handle [open $::env(VIEWS_FLAT)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    set ::reference_early([lindex $fields 1]) [lindex $fields 3]
    set ::reference_late([lindex $fields 1])  [lindex $fields 4]
  }
}
close $handle

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------

read_liberty $::env(VIEWS_DRIVER_LIB)
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_NETLIST)
link_design normanby_arb_wrapper

# ----------------------------------------------------------------------
# Mode file
# ----------------------------------------------------------------------

# The mode file is read as it is, onto the wrapper. Budgets that count
# from the mean clock arrival are marked here and shifted below, and the
# sign-off helper that would measure it is not read.
proc at_mean_arrival {clock} {
  list -clock $clock -views_reference
}

rename source views_source
proc source {args} {
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
    return
  }
  uplevel 1 [list views_source {*}$args]
}

# An input launched at the reference register arrives that much later,
# and an output captured there is required that much later. The flat
# timer takes the reference's late arrival for setup and its early one for
# hold, on both sides.
proc shifted {command direction arguments} {
  set index [lsearch -exact $arguments -views_reference]
  if {$index < 0} {
    return [uplevel 2 [list $command {*}$arguments]]
  }
  set arguments [lreplace $arguments $index $index]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {![info exists ::reference_late($clock)]} {
    fail "no flat reference arrival for $clock"
  }
  set late [expr {"-max" in $arguments}]
  if {!$late && "-min" ni $arguments} {
    fail "budget on $clock with neither -max nor -min"
  }
  set offset [expr {$late ? $::reference_late($clock) : $::reference_early($clock)}]
  if {$direction eq "output"} {
    set offset [expr {-$offset}]
  }
  set index 0
  while {[string match -* [lindex $arguments $index]] && ![string is double -strict [lindex $arguments $index]]} {
    incr index [expr {[lindex $arguments $index] in {-clock -reference_pin} ? 2 : 1}]
  }
  set delay [lindex $arguments $index]
  if {![string is double -strict $delay]} {
    fail "budget '$delay' on $clock is no number"
  }
  lset arguments $index [expr {$delay + $offset}]
  uplevel 2 [list $command {*}$arguments]
}

rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay
proc set_input_delay {args} {
  shifted views_set_input_delay input $args
}
proc set_output_delay {args} {
  shifted views_set_output_delay output $args
}

# Case analysis on inner pins finds nothing, because the model holds its
# mode already
rename set_case_analysis views_set_case_analysis
proc set_case_analysis {value objects} {
  if {[llength $objects]} {
    views_set_case_analysis $value $objects
  }
}

# The model's delay arcs are written without derates, and its check arcs
# and insertion delay with them. The global derates therefore apply to the
# block as to any cell. A derate on RAM cells finds none here, and with an
# empty list it would replace the global one, so it is dropped.
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
  set last [lindex $args end]
  if {[string match -* $last] || [string is double -strict $last]} {
    views_set_timing_derate {*}$args
  } elseif {[llength $last]} {
    views_set_timing_derate {*}$args
  }
}

rename get_pins views_get_pins
proc get_pins {args} {
  views_get_pins -quiet {*}$args
}

rename get_lib_cells views_get_lib_cells
proc get_lib_cells {args} {
  views_get_lib_cells -quiet {*}$args
}

set here [pwd]
cd $::env(VIEWS_ROOT)
views_source $constraints/$mode.sdc
cd $here

set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# Insertion of each clock that reaches the block's registers in this mode,
# from the clock tree path arcs of the model's clock pins
set rows {}
foreach clock {clk_dfi clk_noc pclk scan_clk} {
  sta::with_output_to_variable report \
    [list report_clock_latency -include_internal_latency -clocks $clock -digits 4]
  set section [string range $report [string first "rise -> rise" $report] end]
  set section [string range $section 0 [string first "\n\n" $section]]
  foreach line [split $section \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend rows [list insertion $clock $clock $early $late]
    }
  }
}

foreach object [get_ports {ig* eg* apb_* irq scan_in* scan_out*}] {
  set port [get_full_name $object]
  set setup [get_property $object slack_max]
  set hold  [get_property $object slack_min]
  lappend rows [list port [get_property $object direction] $port $setup $hold]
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
puts "views_wrapper: $mode $corner, [llength $rows] rows in $::env(VIEWS_TABLE)"
