# ----------------------------------------------------------------------
# controller_place.tcl: each clock controller at its sinks' centre
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach controller {u_clock_controller_dfi u_clock_controller_noc} {
  set gate [$block findInst $controller.u_pulse_gate.u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 960 "Clock gate $controller.u_pulse_gate.u_icg is missing."
  }
  set tree_net [[$gate findITerm GCLK] getNet]

  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [$tree_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    utl::error FLW 961 "Clock net [$tree_net getName] of $controller has no sinks."
  }
  set centre_x [expr {round($x_sum / $sinks)}]
  set centre_y [expr {round($y_sum / $sinks)}]

  # Every named cell of the controller goes to that point, and the next
  # legalization spreads them over the nearest free sites.
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $controller.* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] \
                      [expr {$centre_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "Clock controller %s: %d cells to %.2f %.2f, centre of %d sinks on %s" \
          $controller $moved [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
          $sinks [$tree_net getName]]
}

# ----------------------------------------------------------------------
# Port enables
# ----------------------------------------------------------------------

# Each enable drives the ready or valid gates of every port on its edge,
# and its budget is the port's less the clock's insertion delay, so it
# sits at the middle of that edge: clk_noc's on the north, clk_dfi's on
# the south. The next legalization moves it to the nearest free site.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set inset [expr {round(2.0 * $dbu)}]
foreach {enable edge_y} [list u_port_enable_noc [expr {[$core yMax] - $inset}] \
                              u_port_enable_dfi [expr {[$core yMin] + $inset}]] {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $enable.* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$middle_x - [$master getWidth] / 2}] \
                      [expr {$edge_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 968 "Port enable $enable has no cells."
  }
  puts [format "Port enable %s: %d cells to %.2f %.2f" $enable $moved \
          [expr {$middle_x / double($dbu)}] [expr {$edge_y / double($dbu)}]]
}
