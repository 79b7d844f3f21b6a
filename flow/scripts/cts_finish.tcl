# ----------------------------------------------------------------------
# cts_finish.tcl: RAM clocks rejoined, trunk rule, repair after tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {master} {
  expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}
}

# Clock nets below a net, each as {net leaf}. A leaf net reaches a clock
# pin of a register or RAM. The walk passes clock gates by their clock
# input only, and every other cell by any input.
proc clock_nets_below {root} {
  set found [dict create]
  set pending [list $root]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        set leaf 1
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    dict set found [$net getName] [list $net $leaf]
    lappend pending {*}$next
  }
  return [dict values $found]
}

# ----------------------------------------------------------------------
# RAM clock pins onto the register tree
# ----------------------------------------------------------------------

# Each RAM gets a buffer of its own for each tree, driven from the net
# above the leaf buffer nearest to its clock pins, so that its clock passes
# as many levels as the flops' clock. A RAM clock pin hung straight on a
# leaf net doubles the load of that leaf and slows the edges at its flops.
set groups [dict create]
foreach entry $::ram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}

set leaves [dict create]
set ram_buffers 0
dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 963 "Clock net $net_name of $inst_name is gone after the tree."
  }
  if {![dict exists $leaves $net_name]} {
    set candidates {}
    foreach item [clock_nets_below $root] {
      lassign $item net leaf
      set driver [$net getFirstOutput]
      if {$leaf && $driver ne "NULL"} {
        lappend candidates [list $driver {*}[box_centre [[$driver getInst] getBBox]]]
      }
    }
    if {$candidates eq ""} {
      utl::error FLW 964 "No leaf net below $net_name."
    }
    dict set leaves $net_name $candidates
  }

  set ram   [$block findInst $inst_name]
  set iterm [$ram findITerm [lindex $pin_names 0]]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves $net_name] {
    lassign $candidate driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set leaf_buffer [$best getInst]
  set parent ""
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
      set parent [$leaf_iterm getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 967 "Leaf buffer [$leaf_buffer getName] has no input net."
  }

  # The buffer stands 2 um out from the pin edge, and the legalization
  # after the repair moves it to the nearest free site.
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master ram_clock_buffer_$ram_buffers]
  set net    [odb::dbNet_create $block ram_clock_$ram_buffers]
  $net setSigType CLOCK
  lassign [box_centre [$ram getBBox]] ram_x ram_y
  set step [expr {($pin_x > $ram_x ? 2.0 : -2.0) * $dbu}]
  $buffer setLocation [expr {round($pin_x + $step - [$master getWidth] / 2.0)}] \
                      [expr {round($pin_y - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  foreach pin_name $pin_names {
    [$ram findITerm $pin_name] connect $net
  }
  puts [format "RAM clock %s %s on %s, below %s, %.1f um from leaf %s" $inst_name [join $pin_names /] \
          [$buffer getName] [$parent getName] [expr {$best_distance / double($dbu)}] [$leaf_buffer getName]]
  incr ram_buffers
}
global_connect

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# Every clock net above the leaves gets double width and spacing on the
# trunk layers. The global router keeps these nets on the same layers.
lassign $::env(CLOCK_TRUNK_LAYERS) trunk_bottom trunk_top
set rule clock_trunk
create_ndr -name $rule -width [list $trunk_bottom:$trunk_top *2] -spacing [list $trunk_bottom:$trunk_top *2]

set trunks 0
set seen [dict create]
foreach port {clk_dfi clk_noc pclk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 965 "Clock port $port has no net."
  }
  foreach item [clock_nets_below [$bterm getNet]] {
    lassign $item net leaf
    if {$leaf || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    assign_ndr -ndr $rule -net [$net getName]
    incr trunks
  }
}
puts "Clock trunks with rule $rule: $trunks nets"

# ----------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------

# In the functional mode scan_en low turns off the checks at the scan
# inputs, so the chains get no hold repair there. Shift mode is read over
# it first, for hold repair alone. The functional file read next sets
# every mode pin and port delay again.
proc read_mode_sdc {path} {
  set here [pwd]
  cd $::env(CTS_REPAIR_ROOT)
  source $path
  cd $here
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The port budgets now take a reference pin at the mean clock arrival
set ::clock_tree_built 1

# The functional mode bounds the scan inputs by set_max_delay and takes
# them out of hold timing. A later file cannot take an exception back, so
# both are undone first. Hold repair would otherwise see no setup room on
# these paths and leave them.
unset_path_exceptions -from [get_ports scan_in*]
read_mode_sdc $::env(CTS_SHIFT_SDC)

report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)

# In the functional mode the new buffers sit on paths without a hold
# check, and setup repair would take them out again.
set shift_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend shift_buffers [$inst getName]
  }
}
if {$shift_buffers ne ""} {
  set_dont_touch [get_cells $shift_buffers]
}
puts "Shift hold buffers kept: [llength $shift_buffers]"

# ----------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------

# Setup repair would take out the buffers that the stitch put at the scan
# ports, and every switching port needs one.
set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
if {[llength $port_buffers] != 2 * $::env(SCAN_CHAINS)} {
  utl::error FLW 966 "Expected [expr {2 * $::env(SCAN_CHAINS)}] scan port buffers, found [llength $port_buffers]."
}
set_dont_touch [get_cells $port_buffers]

# ----------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------

read_mode_sdc $::env(CTS_REPAIR_SDC)
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] timing_groups.tcl]
write_timing_groups $::env(REPORTS_DIR)/4_timing_groups.rpt
