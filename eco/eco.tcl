# ----------------------------------------------------------------------
# eco.tcl: test_mode synchronizers from spare cells, metal only
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(ECO_START_DIR)
load_design $start/6_final.odb $start/6_final.sdc

# ----------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------

# Every mode with both corners, on the constraints that release 1.1
# resolved on its routed layout. A scene may end no worse than it started,
# within the tolerance, and no path through a new net may miss.
source $::env(ECO_FLOW_SCRIPTS)/timing_groups.tcl
set_mode func
read_sdc $::env(RESULTS_DIR)/$start/5_2_func.sdc
foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc $::env(RESULTS_DIR)/$start/5_2_$mode.sdc
}
set_mode func
set ::scenes {
  func    slow         func    fast
  shift   shift_slow   shift   shift_fast
  capture capture_slow capture capture_fast
}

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

set spef $::env(RESULTS_DIR)/6_0_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set before [scene_table]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc fail {message} {
  utl::error FLW 990 "ECO: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $net
  puts [format "ECO: %-40s %-4s -> %s" [$inst getName] $pin [$net getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# Nets reached from a port through buffers only, each with its inversion
# count through inverters
proc port_nets {port_name} {
  set port [$::block findBTerm $port_name]
  if {$port eq "NULL"} {
    fail "no port $port_name"
  }
  set found [dict create [[$port getNet] getName] 0]
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[regexp {^BUF} $master]} {
        set step 0
      } elseif {[regexp {^INV} $master]} {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $found [$next getName]]} {
            dict set found [$next getName] [expr {$inversions + $step}]
            lappend queue [list $next [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# The net that a clock net's buffers start from
proc tree_root_of {net} {
  set driver [driver_inst $net]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [master_of $driver]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_inst $net]
  }
  return $net
}

# Highest routing level that a net's wire reaches
proc top_level {net} {
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                $::odb::dbWireDecoder_SHORT]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# The load pin of a net nearest to an instance, in um
proc nearest_load_um {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set span [distance_um [$iterm getInst] $inst]
      if {$best eq "" || $span < $best} {
        set best $span
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

# The list names each spare and its role, and the script finds the same
# cells by query, so that a list and a layout that disagree stop here.
set used [dict create]
set handle [open $::env(ECO_SPARES)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] instance controller role cell
  dict set used $controller $role [list $instance $cell]
}
close $handle

# ----------------------------------------------------------------------
# Edits, inside one incremental routing session
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set test_mode_nets [port_nets test_mode]
set scan_en_nets   [port_nets scan_en]
set ::touched_nets {}
set ::chain_inserts [dict create]
set destroyed_nets {}

# ----------------------------------------------------------------------
# Each controller
# ----------------------------------------------------------------------

foreach controller {dfi noc} {
  set path u_clock_controller_$controller
  set gate [find_inst $path.u_pulse_gate.u_icg]

  # Own spare cluster, named after the controller and placed beside it
  set cluster {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_${controller}_* [$inst getName]]} {
      lappend cluster $inst
    }
  }
  if {[llength $cluster] == 0} {
    fail "no spare cluster for $path"
  }
  foreach inst $cluster {
    if {[distance_um $inst $gate] > $::env(SPARE_REACH)} {
      fail "[$inst getName] lies [distance_um $inst $gate] um from the pulse gate of $path"
    }
  }
  set flops {}
  set inverter ""
  set tie_low ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cluster] {
    switch -glob -- [master_of $inst] {
      SDFHx1_*   { lappend flops $inst }
      INVx3_*    { set inverter $inst }
      TIELOx1_*  { set tie_low $inst }
    }
  }
  if {[llength $flops] != 2 || $inverter eq "" || $tie_low eq ""} {
    fail "cluster of $path lacks two SDFHx1, an INVx3 or its TIELOx1"
  }
  lassign $flops stage1 stage2
  foreach {role inst} [list test_mode_sync_stage1 $stage1 test_mode_sync_stage2 $stage2 \
                            gate_open_inverter $inverter] {
    lassign [dict get $used $controller $role] listed cell
    if {$listed ne [$inst getName] || $cell ne [master_of $inst]} {
      fail "$role of $path is [$inst getName] ([master_of $inst]), the list says $listed ($cell)"
    }
    puts [format "ECO: %s %-22s %s, %.1f um from the pulse gate" $controller $role [$inst getName] \
            [distance_um $inst $gate]]
  }
  set tie_net [pin_net $tie_low L]


  # Gate enable logic: the OR that drives SE, and its input that comes
  # from test_mode through one inverter
  set enable_net [pin_net $gate SE]
  set gate_or [driver_inst $enable_net]
  if {$gate_or eq "NULL" || ![string match OR2* [master_of $gate_or]]} {
    fail "SE of [$gate getName] is not driven by an OR2"
  }
  set or_pin ""
  foreach pin {A B} {
    set net [pin_net $gate_or $pin]
    if {[dict exists $test_mode_nets [$net getName]] && [dict get $test_mode_nets [$net getName]] % 2 == 1} {
      set or_pin $pin
      set inverted_net $net
    }
  }
  if {$or_pin eq ""} {
    fail "no input of [$gate_or getName] takes an inverted test_mode"
  }
  set shared [driver_inst $inverted_net]
  puts [format "ECO: %s gate enable %s/%s on %s from %s, %.1f um from the pulse gate" $controller \
          [$gate_or getName] $or_pin [$inverted_net getName] [$shared getName] [distance_um $gate_or $gate]]

  # test_mode in true polarity, from the net with a load nearest the first
  # stage. Every such net also runs on the held layers, so the branch to
  # the first stage can land a via on them (see the layer report).
  set mode_net ""
  dict for {name inversions} $test_mode_nets {
    set net [$block findNet $name]
    if {$inversions != 0} {
      continue
    }
    set span [nearest_load_um $net $stage1]
    if {$span ne "" && ($mode_net eq "" || $span < $mode_span)} {
      set mode_net $net
      set mode_span $span
    }
  }
  puts [format "ECO: %s test_mode net %s, load %.1f um from stage 1" $controller [$mode_net getName] $mode_span]

  # scan_en leaf nearest the first stage among those wired below the held
  # layers, since a branch from a leaf that runs on them lands a via there
  set trigger1 [find_inst "$path.u_trigger_sync.sync_stage1\$_DFF_P_"]
  set trigger2 [find_inst "$path.u_trigger_sync.sync_stage2\$_DFF_P_"]
  set scan_net ""
  dict for {name inversions} $scan_en_nets {
    set net [$block findNet $name]
    if {$inversions != 0 || [$net getWire] eq "NULL" || [top_level $net] > $top_level} {
      continue
    }
    set span [nearest_load_um $net $stage1]
    if {$span ne "" && ($scan_net eq "" || $span < $scan_span)} {
      set scan_net $net
      set scan_span $span
    }
  }
  if {$scan_net eq ""} {
    fail "no scan_en leaf below the held layers for $path"
  }
  puts [format "ECO: %s scan_en leaf %s, load %.1f um from stage 1" $controller [$scan_net getName] $scan_span]

  # Switched clock, on the leaf of the trigger synchronizer's second stage.
  # The pulse gate's own clock net is the root of the switched clock, and
  # flops there missed hold by up to 52 ps at FF into the next chain
  # element, which sits on a leaf.
  set clock_net [pin_net $trigger2 CLK]
  if {[tree_root_of $clock_net] ne [[$gate findITerm CLK] getNet]} {
    fail "[$clock_net getName] is not a leaf of the switched clock of $path"
  }
  if {![dict exists $scan_en_nets [$scan_net getName]] || [dict get $scan_en_nets [$scan_net getName]] != 0} {
    fail "SE of [$trigger1 getName] is not a scan_en leaf"
  }

  # Chain element after the trigger synchronizer, from the chain table
  set next ""
  set handle [open $::env(RESULTS_DIR)/$start/scan_chains.tsv]
  set previous ""
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set instance [string map {\\ ""} [lindex [split $line "\t"] 2]]
    if {$previous eq [$trigger2 getName]} {
      set next [find_inst $instance]
    }
    set previous $instance
  }
  close $handle
  if {$next eq ""} {
    fail "[$trigger2 getName] is not in the chain table"
  }
  set next_pin [expr {[string match DLL* [master_of $next]] ? "D" : "SI"}]
  set chain_net [pin_net $next $next_pin]
  set trigger_out [pin_net $trigger2 QN]
  if {[$chain_net getName] ne [$trigger_out getName] &&
      [driver_inst $chain_net] ne "NULL" && ![string match BUF* [master_of [driver_inst $chain_net]]]} {
    fail "chain net [$chain_net getName] into [$next getName] does not come from [$trigger2 getName]"
  }

  # Used spares lose their dont_touch for the edit and get it back after,
  # so that no later repair resizes them
  foreach inst [list $stage1 $stage2 $inverter] {
    $inst setDoNotTouch 0
  }
  $tie_net setDoNotTouch 0

  # Spare pins leave the tie net
  foreach inst [list $stage1 $stage2 $inverter] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $tie_net} {
        $iterm disconnect
      }
    }
  }
  lappend destroyed_nets $tie_net

  # New nets
  set stage1_net [odb::dbNet_create $block eco_${controller}_test_mode_stage1]
  set synced_net [odb::dbNet_create $block eco_${controller}_test_mode_synced]
  set enable_n   [odb::dbNet_create $block eco_${controller}_test_mode_synced_n]

  # Two stages on the switched clock, no cell between them
  reconnect $stage1 D   $mode_net
  reconnect $stage1 CLK $clock_net
  reconnect $stage1 SE  $scan_net
  reconnect $stage1 SI  $chain_net
  reconnect $stage1 QN  $stage1_net
  reconnect $stage2 D   $stage1_net
  reconnect $stage2 SI  $stage1_net
  reconnect $stage2 CLK $clock_net
  reconnect $stage2 SE  $scan_net
  reconnect $stage2 QN  $synced_net

  # The chain goes on from stage 2
  reconnect $next $next_pin $synced_net
  dict set ::chain_inserts [$trigger2 getName] [list $stage1 $stage2]

  # The gate's OR takes the synchronized test_mode through the spare
  # inverter; the shared inverter keeps its input and loses its loads
  reconnect $inverter A $synced_net
  reconnect $inverter Y $enable_n
  reconnect $gate_or $or_pin $enable_n

  foreach inst [list $stage1 $stage2 $inverter] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend destroyed_nets $inverted_net
}

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Nets that lost pins give up their wires and route again: the tie nets
# and the shared inverter's output are short. Nets that gained pins keep
# their wires and get new branches. New nets and those routed again stay
# below the held layers; a layer range on a net with wires above it would
# take those wires off.
foreach net [lsort -unique $destroyed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set eco_nets [lsort -unique [concat $::touched_nets $destroyed_nets]]
set low_nets {}
foreach net $eco_nets {
  if {[$net getWire] eq "NULL"} {
    lappend low_nets [$net getName]
  }
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $low_nets
puts "ECO: [llength $eco_nets] nets touched: [lmap net $eco_nets {$net getName}]"
puts "ECO: [llength $low_nets] nets routed anew below the held layers: $low_nets"
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join [lmap net $eco_nets {$net getName}] "\n"]
close $handle

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

set wiring_faults [check_wiring -verbose]
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  fail "no routing check report $drc_report"
}
set violations [regexp -all -line {^\s*violation type} [read [set handle [open $drc_report]]]]
close $handle
puts "ECO: $wiring_faults wiring faults, $violations routing violations"
if {$wiring_faults > 0 || $violations > 0} {
  fail "routing left $wiring_faults wiring faults and $violations violations"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# The chain table of release 1.1 with both stages after each trigger
# synchronizer, and the positions counted again
set source [open $::env(RESULTS_DIR)/$start/scan_chains.tsv]
set target [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set shift 0
while {[gets $source line] >= 0} {
  if {[string match "#*" $line]} {
    puts $target $line
    continue
  }
  lassign [split $line "\t"] chain position instance cell root inverting
  if {$position == 0} {
    set shift 0
  }
  puts $target [join [list $chain [expr {$position + $shift}] $instance $cell $root $inverting] "\t"]
  set name [string map {\\ ""} $instance]
  if {[dict exists $::chain_inserts $name]} {
    foreach inst [dict get $::chain_inserts $name] {
      incr shift
      puts $target [join [list $chain [expr {$position + $shift}] [$inst getName] [master_of $inst] $root 1] "\t"]
    }
  }
}
close $source
close $target

write_db $::env(RESULTS_DIR)/6_0_eco.odb

# ----------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set after [scene_table]
file delete $spef

set report [open $::env(REPORTS_DIR)/6_0_eco_timing.rpt w]
puts $report [format "%-8s %-13s %12s %12s %12s %12s" mode scene setup_before setup_after hold_before hold_after]
set missed {}
foreach row_before $before row_after $after {
  lassign $row_before mode scene setup_before hold_before
  lassign $row_after  -    -     setup_after  hold_after
  puts $report [format "%-8s %-13s %12s %12s %12s %12s" $mode $scene $setup_before $setup_after $hold_before $hold_after]
  if {$setup_after eq "" || $hold_after eq "" ||
      $setup_after < min(0, $setup_before) - $::env(ECO_SLACK_TOLERANCE) ||
      $hold_after < min(0, $hold_before) - $::env(ECO_SLACK_TOLERANCE)} {
    lappend missed "$mode/$scene setup $setup_before to $setup_after, hold $hold_before to $hold_after"
  }
}

# Every path through a rewired net, worst first in each mode and corner
foreach {mode scene} $::scenes {
  set_mode $mode
  foreach side {max min} {
    with_output_to_variable paths {
      report_checks -path_delay $side -corner $scene -through [get_nets eco_*] \
        -group_path_count 8 -format end -digits 2
    }
    puts $report "\n$mode $scene $side, paths through the new nets\n$paths"
    if {[regexp {VIOLATED} $paths]} {
      lappend missed "$mode/$scene $side through the new nets"
    }
  }
}
set_mode func
close $report
puts [read [set handle [open $::env(REPORTS_DIR)/6_0_eco_timing.rpt]]]
close $handle
if {[llength $missed] > 0} {
  fail "timing missed after the change: [join $missed {; }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$start/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
