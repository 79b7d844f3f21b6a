# ----------------------------------------------------------------------
# spare_cells.tcl: spare cell clusters for metal-only changes
# ----------------------------------------------------------------------

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set ::spare_db    [ord::get_db]
set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]
set block $::spare_block
set dbu   $::spare_dbu

set reach      [expr {round($::env(SPARE_REACH) * $dbu)}]
set ::spare_core [$block getCoreArea]
set core $::spare_core
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# "INVx1_R:2" names INVx1_ASAP7_75t_R, two of them
proc cell_list {spec} {
  set cells {}
  foreach item $spec {
    lassign [split $item :] short count
    regexp {^(.*)_(R|L|SL)$} $short -> function vt
    for {set index 0} {$index < $count} {incr index} {
      lappend cells ${function}_ASAP7_75t_$vt
    }
  }
  return $cells
}

set grid_cells       [cell_list $::env(SPARE_CELLS)]
set controller_cells [concat $grid_cells [cell_list $::env(SPARE_CONTROLLER_CELLS)]]

# Active-low set and reset are tied high, every other input low
set ::spare_tie_high_pins {SETN RESETN}

# ----------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------

# A cluster stands on rows only, clear of the RAMs with their keep-out
# and of placement blockages.
set keepout [expr {round($::env(RAM_KEEPOUT) * $dbu)}]
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                          [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x y half_width half_height} {
  foreach box $::spare_blocked {
    lassign $box x_low y_low x_high y_high
    if {$x + $half_width > $x_low && $x - $half_width < $x_high &&
        $y + $half_height > $y_low && $y - $half_height < $y_high} {
      return 0
    }
  }
  return 1
}

# Nearest point to a target where a cluster of the given size fits on
# rows and outside every blocked box, searched on a 1 um raster
proc free_point {target half_width half_height} {
  set dbu  $::spare_dbu
  set core $::spare_core
  lassign $target x y
  set step [expr {$dbu}]
  set x_low  [expr {[$core xMin] + $half_width}]
  set x_high [expr {[$core xMax] - $half_width}]
  set y_low  [expr {[$core yMin] + $half_height}]
  set y_high [expr {[$core yMax] - $half_height}]
  for {set radius 0} {$radius < 200} {incr radius} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set px [expr {min(max($x + $dx * $step, $x_low), $x_high)}]
        set py [expr {min(max($y + $dy * $step, $y_low), $y_high)}]
        if {[is_free $px $py $half_width $half_height]} {
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  utl::error FLW 980 "No free place for a spare cluster near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]."
}

# ----------------------------------------------------------------------
# Cluster builder
# ----------------------------------------------------------------------

# Cells go side by side in four rows around the point, flops first, and
# detailed placement puts them on legal sites. The two tie cells drive
# every input of the cluster and are spare constants themselves.
set ::spare_cluster_rows 4

proc add_cluster {name centre cells} {
  set db           $::spare_db
  set block        $::spare_block
  set dbu          $::spare_dbu
  set row_height   $::spare_row_height
  set cluster_rows $::spare_cluster_rows

  set masters {}
  foreach cell [concat [list TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R] $cells] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 981 "Spare cell $cell is in no library."
    }
    lappend masters $master
  }
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

  set widths [lrepeat $cluster_rows 0]
  set slots {}
  foreach master $masters {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend slots [list $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set half_width  [expr {$width / 2 + $dbu}]
  set half_height [expr {$cluster_rows * $row_height / 2 + $dbu}]
  lassign [free_point $centre $half_width $half_height] x y

  set tie_low  [odb::dbNet_create $block ${name}_tie_low]
  set tie_high [odb::dbNet_create $block ${name}_tie_high]

  set index 0
  foreach slot $slots {
    lassign $slot master row offset
    set cell [$master getName]
    set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $index]]
    $inst setLocation [expr {$x - $width / 2 + $offset}] \
                      [expr {$y + ($row - $cluster_rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index

    if {[string match TIELO* $cell]} {
      [$inst findITerm L] connect $tie_low
    } elseif {[string match TIEHI* $cell]} {
      [$inst findITerm H] connect $tie_high
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [expr {[$mterm getName] in $::spare_tie_high_pins ? $tie_high : $tie_low}]
      }
    }

    # Flops and clock gates stay free, since the tree builder stops on a
    # sequential cell that must not be touched
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_low  setDoNotTouch 1
  $tie_high setDoNotTouch 1
  puts [format "Spare cluster %-10s %3d cells, %5.2f um wide, at %.2f %.2f" $name $index \
          [expr {$width / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return $index
}

# ----------------------------------------------------------------------
# Grid clusters
# ----------------------------------------------------------------------

# A cluster at the centre of each tile. Any point of a tile is within half
# its width plus half its height of the centre, so tiles of at most 0.9
# times the reach each way keep every point within 0.9 times the reach.
# The rest is left for clusters that the RAMs push aside.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / (0.9 * $reach)))}]
set rows    [expr {int(ceil(double($core_height) / (0.9 * $reach)))}]
set tile_width  [expr {$core_width / double($columns)}]
set tile_height [expr {$core_height / double($rows)}]

set total 0
set clusters 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre [list [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}] \
                     [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]]
    incr total [add_cluster $::env(SPARE_PREFIX)_${row}_$column $centre $grid_cells]
    incr clusters
  }
}

# ----------------------------------------------------------------------
# Controller clusters
# ----------------------------------------------------------------------

# Each controller stands at the centre of the sinks of its pulse gate. Its
# cluster goes four rows below that point, so that the controller keeps
# the centre.
foreach {controller name} [list u_clock_controller_dfi $::env(SPARE_PREFIX)_dfi \
                               u_clock_controller_noc $::env(SPARE_PREFIX)_noc] {
  set gate [$block findInst $controller.u_pulse_gate.u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 982 "Clock gate $controller.u_pulse_gate.u_icg is missing."
  }
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    utl::error FLW 983 "Pulse gate of $controller has no sinks."
  }
  set centre [list [expr {round($x_sum / $sinks)}] [expr {round($y_sum / $sinks - 4 * $::spare_row_height)}]]
  incr total [add_cluster $name $centre $controller_cells]
  incr clusters
}

puts "Spare cells: $total cells in $clusters clusters, $columns x $rows grid of\
      [format %.2f [expr {$tile_width / $dbu}]] x [format %.2f [expr {$tile_height / $dbu}]] um tiles"

global_connect
