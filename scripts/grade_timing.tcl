# ----------------------------------------------------------------------
# grade_timing.tcl: worst paths by class, one mode and corner
# ----------------------------------------------------------------------

# A missing input, or a class that finds no path where it must, stops
# the script with exit code 2 and leaves no table.

proc fail {message} {
  puts stderr "grade_timing: $message"
  exit 2
}

foreach name {GT_MODE GT_CORNER GT_SDC GT_ROOT GT_DEF GT_LEFS GT_SPEF GT_LIBS GT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(GT_DEF) $::env(GT_LEFS) $::env(GT_SPEF) $::env(GT_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {![file readable [file join $::env(GT_ROOT) $::env(GT_SDC)]]} {
  fail "cannot read $::env(GT_SDC)"
}

set mode $::env(GT_MODE)
file delete $::env(GT_TABLE)

# ----------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------

foreach lef $::env(GT_LEFS) {
  read_lef $lef
}
foreach lib $::env(GT_LIBS) {
  read_liberty $lib
}
read_def $::env(GT_DEF)

set ::clock_tree_built 1
set here [pwd]
cd $::env(GT_ROOT)
read_sdc $::env(GT_SDC)
cd $here

read_spef $::env(GT_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

set rows {}

# One row for the worst path of a query: class, check, slack in ps, type
# of the check, start and end pins. An empty query gives a row of "none".
proc worst {class check args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  set best ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || [string match *INF* $slack]} {
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set best [list $slack $start $finish]
    }
  }
  if {$best eq ""} {
    lappend ::rows [list $class $check none - -]
  } else {
    lappend ::rows [list $class $check [format %.2f [lindex $best 0]] [lindex $best 1] [lindex $best 2]]
  }
}

# Clocks that reach a tree in this mode
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

# Inside each clock, and each ordered pair of clocks (the bounded
# crossings)
foreach from $clocks {
  foreach to $clocks {
    foreach check {setup hold} {
      worst "clock:$from>$to" $check -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Half-cycle paths: launched or captured on a falling clock edge
foreach clock $clocks {
  foreach check {setup hold} {
    worst "fall_from:$clock" $check -fall_from [get_clocks $clock]
    worst "fall_to:$clock" $check -fall_to [get_clocks $clock]
  }
}

# Lockup latches, by their data pins
set lockups [get_pins -quiet -of_objects [get_cells -quiet scan_lockup_*] -filter "direction == input"]
if {[llength $lockups] > 0} {
  foreach check {setup hold} {
    worst "lockup" $check -to $lockups
  }
}

# Clock gates: the two pulse gates by pin, and every other gate together
set icgs [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $icgs] == 0} {
  fail "no clock gate found"
}
set other_pins {}
foreach cell $icgs {
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "CLK"} {
      continue
    }
    if {[regexp {^u_clock_controller_(dfi|noc)\.u_pulse_gate\.u_icg$} $name -> tree]} {
      foreach check {setup hold} {
        worst "pulse_gate:$tree/$pin_name" $check -to $pin
      }
    } else {
      lappend other_pins $pin
    }
  }
}
foreach check {setup hold} {
  worst "clock_gates:others" $check -to $other_pins
}

# Test enable synchronizers of the pulse gates, by their data pins
foreach tree {dfi noc} {
  foreach stage {sync_stage1 sync_stage2} {
    set cells [get_cells -quiet u_clock_controller_$tree.u_test_mode_sync.$stage*]
    if {[llength $cells] != 1} {
      fail "[llength $cells] cells for u_clock_controller_$tree.u_test_mode_sync.$stage, 1 expected"
    }
    foreach check {setup hold} {
      worst "test_mode_$stage:$tree" $check -to [get_pins -of_objects $cells -filter "direction == input"]
    }
  }
}

# Port enables to the ports that they gate
foreach {tree names} {noc {ig*_ready} dfi {eg*_valid}} {
  set cells [get_cells -quiet u_port_enable_$tree.enable*]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells for the port enable u_port_enable_$tree.enable, 1 expected"
  }
  foreach check {setup hold} {
    worst "port_enable:$tree" $check -from $cells -to [get_ports $names]
  }
}

# Ports by interface
set port_groups {
  ingress_in   {ig*_valid ig*_desc[*]}
  egress_in    {eg*_ready}
  apb_in       {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
}
foreach {group names} $port_groups {
  foreach check {setup hold} {
    worst "port:$group" $check -from [get_ports $names]
  }
}
set port_groups {
  ingress_out  {ig*_ready}
  egress_out   {eg*_valid eg*_desc[*] eg*_refresh}
  apb_out      {apb_rdata[*] apb_ready apb_slverr irq}
  scan_out     {scan_out*}
}
foreach {group names} $port_groups {
  foreach check {setup hold} {
    worst "port:$group" $check -to [get_ports $names]
  }
}

# Asynchronous inputs under a bound
foreach port {rst_noc_n rst_dfi_n presetn test_trigger scan_in*} {
  worst "async:$port" setup -from [get_ports $port]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set handle [open $::env(GT_TABLE).partial w]
puts $handle "# mode $mode, corner $::env(GT_CORNER), constraints $::env(GT_SDC)"
puts $handle [join {class check slack_ps start end} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
file rename -force $::env(GT_TABLE).partial $::env(GT_TABLE)
puts "grade_timing: [llength $rows] rows written to $::env(GT_TABLE)"
