# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains and scan_en tree by location
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set lockup_cell  [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer  [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_buffer  [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_R]
set out_gate     [$db findMaster AND2x2_ASAP7_75t_R]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# New cell at a point, legalized later by detailed placement
proc add_cell {block master name point} {
  set inst [odb::dbInst_create $block $master $name]
  set width  [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock root of a register: the first cell on its clock path that is
# not a buffer or inverter, or the port
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return [$cell getName]
    }
    set net [pin_net $cell A]
  }
  utl::error FLW 940 "Clock pin of [$inst getName] traces to no source."
}

# Orders points in horizontal bands, alternating direction, starting from
# the band nearest the given point. A band is at least two rows high.
proc serpentine {items start min_band} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set band   [expr {max($min_band, sqrt(3.0 * $width * $height / [llength $items]))}]

  set keyed {}
  foreach item $items {
    set row [expr {int(([lindex $item 2] - $y_low) / $band)}]
    lappend keyed [list $row [lindex $item 1] $item]
  }
  set top_first [expr {abs([lindex $start 1] - ($y_low + $height)) < abs([lindex $start 1] - $y_low)}]
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$top_first} {
    set rows [lreverse $rows]
  }

  set ordered {}
  set east 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# ----------------------------------------------------------------------
# Scan flops by clock tree
# ----------------------------------------------------------------------

set trees [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      utl::error FLW 941 "[$inst getName] ([$master getName]) is no scan flop."
    }
    continue
  }
  lassign [centre $inst] x y
  dict lappend trees [clock_root $inst] [list $inst $x $y [$inst getName]]
  incr total
}

puts "Scan stitch: $total scan flops on [dict size $trees] clock trees"
dict for {root members} $trees {
  puts [format "  %6d  %s" [llength $members] $root]
}

# ----------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------

# Chains are filled tree by tree, largest first, so a tree changes inside
# a chain at most a few times, each through a lockup latch.
set base      [expr {$total / $chain_count}]
set remainder [expr {$total % $chain_count}]
set capacity  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend capacity [expr {$base + ($chain < $remainder ? 1 : 0)}]
}

set order [lsort -decreasing -integer -index 1 \
             [lmap root [dict keys $trees] {list $root [llength [dict get $trees $root]]}]]

set pieces [dict create]
set chain 0
set room  [lindex $capacity 0]
foreach entry $order {
  lassign $entry root remaining
  while {$remaining > 0} {
    set take [expr {min($remaining, $room)}]
    dict lappend pieces $chain [list $root $take]
    incr remaining -$take
    incr room -$take
    if {$room == 0 && $chain < $chain_count - 1} {
      incr chain
      set room [lindex $capacity $chain]
    }
  }
}

# Each tree's flops are cut into vertical strips, west to east, one strip
# for each piece in chain order
set strips [dict create]
dict for {root members} $trees {
  set members [lsort -real -index 1 $members]
  set offset 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $pieces $chain]} {
      continue
    }
    foreach piece [dict get $pieces $chain] {
      lassign $piece piece_root size
      if {$piece_root eq $root} {
        dict set strips $chain,$root [lrange $members $offset [expr {$offset + $size - 1}]]
        incr offset $size
      }
    }
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tinstance\tcell\tclock_root\tinverting"

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "Ports scan_in\[$chain\] and scan_out\[$chain\] must exist."
  }

  # Input buffer at the port
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set point  [port_centre $scan_in]
  set buffer [add_cell $block $port_buffer "scan_in_buffer_$chain" $point]
  [$buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net

  set previous_root ""
  set previous_inst ""
  set position 0
  foreach piece [dict get $pieces $chain] {
    set root [lindex $piece 0]
    set members [serpentine [dict get $strips $chain,$root] $point [expr {0.54 * $dbu}]]

    # Each test_mode synchronizer's second stage follows its first stage,
    # so that its scan input is the net of its D input. The switched clock
    # still carries PLL edges for a cycle or two after scan_en rises, and a
    # shift there must load the second stage with what it would capture,
    # or the pulse gate opens to the PLL clock while the switch moves.
    foreach second [lsearch -all -inline -glob -index 3 $members *u_test_mode_sync.sync_stage2*] {
      set first_name [string map {sync_stage2 sync_stage1} [lindex $second 3]]
      set members [lsearch -all -inline -not -exact -index 3 $members [lindex $second 3]]
      set index [lsearch -exact -index 3 $members $first_name]
      if {$index < 0} {
        utl::error FLW 946 "[lindex $second 3] has no first stage on its clock tree piece."
      }
      set members [linsert $members [expr {$index + 1}] $second]
    }

    # Never leave a synchronizer's first stage at the end of a piece,
    # where it would drive a port or a lockup latch. The flop swapped in
    # is none of a test_mode synchronizer's pair.
    set last [lindex $members end]
    if {[string match *sync_stage1* [lindex $last 3]]} {
      set swap -1
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set name [lindex $members $index 3]
        if {![string match *sync_stage1* $name] && ![string match *u_test_mode_sync.sync_stage* $name]} {
          set swap $index
          break
        }
      }
      if {$swap < 0} {
        utl::error FLW 943 "Chain $chain would end a piece on [lindex $last 3]."
      }
      set moved   [lindex $members $swap]
      set members [lreplace $members $swap $swap $last]
      set members [lreplace $members end end $moved]
    }

    # Lockup latch where the chain changes trees, on the clock of the
    # flop before it, so the next tree samples a stable bit
    if {$previous_root ne "" && $previous_root ne $root} {
      set first [lindex $members 0 0]
      set latch_point [list [expr {([lindex [centre $previous_inst] 0] + [lindex [centre $first] 0]) / 2}] \
                            [expr {([lindex [centre $previous_inst] 1] + [lindex [centre $first] 1]) / 2}]]
      set latch [add_cell $block $lockup_cell "scan_lockup_${chain}_$lockups" $latch_point]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [pin_net $previous_inst CLK]
      set previous_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "$chain\t$position\t[$latch getName]\t[[$latch getMaster] getName]\t$previous_root\t0"
      incr position
      incr lockups
    }

    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous_net
      set previous_net [pin_net $inst QN]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_qn_[string map {. _ [ _ ] _ $ _} [$inst getName]]"]
        [$inst findITerm QN] connect $previous_net
      }
      puts $chain_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$root\t1"
      incr position
      set previous_inst $inst
      set point [centre $inst]
    }
    set previous_root $root
  }

  # The chain's end reaches the port through an AND with scan_en, so that
  # scan_out is low outside shift. Some chain ends have no reset (the pulse
  # count control flops), and their unknown value would show at the port.
  set gate [add_cell $block $out_gate "scan_out_gate_$chain" [port_centre $scan_out]]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set previous_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $previous_net

  # Output port: the constant that drove it gives way to the chain's end.
  # Buffers between the port and the constant stay as port buffers.
  set net    [$scan_out getNet]
  set driver [net_driver $net]
  set buffer_input ""
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set net    [$buffer_input getNet]
    set driver [net_driver $net]
  }
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 945 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a constant."
  }
  if {$buffer_input ne ""} {
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [add_cell $block $port_buffer "scan_out_buffer_$chain" [port_centre $scan_out]]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect [$scan_out getNet]
  }
  puts $chain_file "$chain\t$position\tscan_out\[$chain\]\tport\t-\t0"
}
close $chain_file

# Constant cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set outputs {}
  set loaded  0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend outputs $net
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }
}

puts "Scan stitch: $chain_count chains, $lockups lockup latches, order in $::env(RESULTS_DIR)/scan_chains.tsv"

# ----------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------

# Recursive halving by location until a group fits one buffer: leaves of
# at most 24 enable pins on BUFx4, then at most 12 buffers on each BUFx8.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_groups [lrange $sorted $half end] $limit]
}

# Timing-driven placement may have buffered scan_en already, with buffers
# or inverter pairs. The tree is rebuilt from the port, and the old cells
# that are left without a load are removed.
set root_net [[$block findBTerm scan_en] getNet]

set loads {}
set old_nets [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  while {$net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set source [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
      utl::error FLW 944 "Scan enable of [$inst getName] comes from $source on [$net getName], not port scan_en."
    }
    dict set old_nets [$net getName] $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [centre $inst] x y
  lappend loads [list $enable $x $y]
}
foreach item $loads {
  [lindex $item 0] disconnect
}

set removed 0
set pending [dict keys $old_nets]
while {$pending ne ""} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne $root_net} {
    lappend pending [$upstream getName]
  }
}
puts "Scan enable tree: [llength $loads] pins below [$root_net getName], $removed old buffers removed"

set level 0
set limit 24
set master $leaf_buffer
while {[llength $loads] > 12} {
  set next {}
  set index 0
  foreach group [split_groups $loads $limit] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set buffer [add_cell $block $master "scan_en_buffer_${level}_$index" $point]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] {*}$point]
    incr index
  }
  puts "Scan enable tree: level $level, $index x [$master getName]"
  set loads  $next
  set limit  12
  set master $trunk_buffer
  incr level
}
foreach item $loads {
  [lindex $item 0] connect $root_net
}

# Supplies of the new cells
global_connect
