# ----------------------------------------------------------------------
# floorplan.tcl: die and core outline derived from the netlist
# ----------------------------------------------------------------------

# The core must hold the netlist with every flop at the size of its scan
# twin, the RAMs, the tap cells, one hold buffer for each RAM address, data
# and enable input, and the clock tree, at the target utilization. The die
# is a rectangle of the target aspect ratio with an equal margin all round.
# The flow then builds rows, tracks and routing layers on this outline.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc find_site {db name} {
  foreach lib [$db getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 901 "Site $name is not in any library."
}

set site        [find_site $db $::env(PLACE_SITE)]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)

# ----------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------

set scan_master  [$db findMaster $::env(SCAN_FLOP_CELL)]
set tap_master   [$db findMaster $::env(TAP_CELL_NAME)]
set hold_master  [$db findMaster $::env(HOLD_BUF_CELL)]
set clock_master [$db findMaster BUFx8_ASAP7_75t_R]
foreach master [list $scan_master $tap_master $hold_master $clock_master] {
  if {$master eq "NULL"} {
    utl::error FLW 902 "A cell named in the floorplan settings is missing from the libraries."
  }
}

set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set logic_area 0.0
set macro_area 0.0
set flop_count 0
set macro_rows 0
set ram_inputs 0
set clock_sinks 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    set macro_rows [expr {$macro_rows + ceil(double([$master getHeight]) / [$site getHeight]) + 2}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set lib_pin [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
      if {[$mterm getSigType] eq "CLOCK" || ($lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock])} {
        incr clock_sinks
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [lsearch -exact $tie_cells [[[$driver getInst] getMaster] getName]] >= 0} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        incr ram_inputs
      }
    }
    continue
  }

  # Clock gates are sequential cells but get no scan twin
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set logic_area [expr {$logic_area + [master_area $scan_master $dbu]}]
    incr flop_count
    incr clock_sinks
    continue
  }

  set logic_area [expr {$logic_area + [master_area $master $dbu]}]
}

# ----------------------------------------------------------------------
# Allowances
# ----------------------------------------------------------------------

# One hold buffer on each RAM input, because the RAMs need 50 ps of hold
# at every corner, more than a flop's clock-to-output at the fast corner.
set hold_area [expr {$ram_inputs * [master_area $hold_master $dbu]}]

# One clock buffer (BUFx8) for every 16 sinks
set clock_area [expr {ceil($clock_sinks / 16.0) * [master_area $clock_master $dbu]}]

set fixed_area [expr {$logic_area + $macro_area + $hold_area + $clock_area}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The margin of 3.24 um holds the M8/M9 supply ring outside the rows.
set margin_x  [expr {60 * $site_width}]
set margin_y  [expr {12 * $row_height}]

# Taps depend on the core size, so the core is sized three times. Each
# row has an end cap at each end and a tap every 25 um (the platform's tap
# distance), and every row that a RAM cuts, with its halo, gets two more.
set tap_area  0.0

for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($fixed_area + $tap_area) / $utilization}]

  # Die height h from (aspect * h - 2 mx) * (h - 2 my) = core area
  set a $aspect
  set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

  set rows  [expr {int(round(($die_height - 2.0 * $margin_y) / $row_height))}]
  set sites [expr {int(round(($aspect * $die_height - 2.0 * $margin_x) / $site_width))}]
  set core_width  [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]

  set taps [expr {$rows * (2 + ceil($core_width / 25.0)) + 2 * $macro_rows}]
  set tap_area [expr {$taps * [master_area $tap_master $dbu]}]
}

# The outline was fixed at the RTL freeze of release 1.1, and the chip's
# floorplan takes the block's LEF as it is. Where the settings give the
# core in sites and rows, that core stands, and the derived one is only
# reported beside it.
set derived_width  $core_width
set derived_height $core_height
if {[info exists ::env(FLOORPLAN_CORE_SITES)] && $::env(FLOORPLAN_CORE_SITES) ne ""} {
  lassign $::env(FLOORPLAN_CORE_SITES) sites rows
  set core_width  [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set taps [expr {$rows * (2 + ceil($core_width / 25.0)) + 2 * $macro_rows}]
  set tap_area [expr {$taps * [master_area $tap_master $dbu]}]
}

set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set used_area  [expr {$fixed_area + $tap_area}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "Floorplan outline from the netlist"
puts [format "  flops at scan size     %8d  %10.1f um2" $flop_count [expr {$flop_count * [master_area $scan_master $dbu]}]]
puts [format "  logic with flops                  %10.1f um2" $logic_area]
puts [format "  RAMs                             %10.1f um2" $macro_area]
puts [format "  hold buffers           %8d  %10.1f um2" $ram_inputs $hold_area]
puts [format "  clock tree sinks       %8d  %10.1f um2" $clock_sinks $clock_area]
puts [format "  taps and end caps      %8d  %10.1f um2" [expr {int($taps)}] $tap_area]
puts [format "  total                             %10.1f um2" $used_area]
puts [format "  core  %.3f x %.3f um  %.1f um2  %d rows  %.1f%% used" \
        $core_width $core_height [expr {$core_width * $core_height}] $rows \
        [expr {100.0 * $used_area / ($core_width * $core_height)}]]
puts [format "  die   %.3f x %.3f um  aspect %.3f" $die_width $die_height \
        [expr {$die_width / $die_height}]]
puts [format "  derived core %.3f x %.3f um, %.1f%% used" $derived_width $derived_height \
        [expr {100.0 * $used_area / ($derived_width * $derived_height)}]]
