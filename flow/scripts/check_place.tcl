# ----------------------------------------------------------------------
# check_place.tcl: placed design legal, constrained and supplied
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
# The committed constraints, not the flow's copy, so that a change to them
# is checked without placing again
load_design 3_place.odb 3_place_check.sdc

set marker $::env(RESULTS_DIR)/3_place_checks.ok
file delete $marker
set failures {}

# Legal placement, RAMs included; a violation stops the script here
check_placement -verbose

# Unconstrained endpoints, missing port delays, loops and the rest
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating]} {
  lappend failures "timing setup"
}

# Unclocked registers: only the spare flops, whose clocks are tied low
set no_clock_file $::env(REPORTS_DIR)/3_place_no_clock.rpt
check_setup -verbose -no_clock > $no_clock_file
set handle [open $no_clock_file]
set stated -1
set listed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {^\[WARNING STA-1122\]} $line]} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set stated $count
  } elseif {[regexp {^\s+(\S+)/(\S+)$} $line -> inst pin]} {
    lappend listed $inst
  } else {
    lappend failures "unparsed line in $no_clock_file: $line"
  }
}
close $handle
set spare_flops [lsearch -all -inline -glob $listed $::env(SPARE_PREFIX)_*]
if {$stated < 0 && $listed ne ""} {
  lappend failures "unclocked pins listed without a count"
} elseif {$stated >= 0 && $stated != [llength $listed]} {
  lappend failures "unclocked pins: $stated stated, [llength $listed] listed"
}
if {[llength $spare_flops] != [llength $listed]} {
  lappend failures "unclocked registers other than spares: [lrange [lsearch -all -inline -not -glob $listed $::env(SPARE_PREFIX)_*] 0 4]"
}
puts "Unclocked register pins: [llength $listed], all of them spare flops: [expr {[llength $spare_flops] == [llength $listed]}]"

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "supply $net"
  }
}

# Every cell's own supply pins on a supply net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}

# Worst and total negative setup slack by clock, for the run record
set report [open $::env(REPORTS_DIR)/3_place_slack.rpt w]
puts $report [format "%-10s %10s %10s %8s" clock wns_ps tns_ps failing]
foreach clock {clk_dfi clk_noc pclk scan_clk} {
  set worst 0.0
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
    incr failing
  }
  set first [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {$first ne ""} {
    set worst [get_property [lindex $first 0] slack]
  }
  puts $report [format "%-10s %10.1f %10.1f %8d" $clock $worst $total $failing]
}
close $report

if {$failures ne ""} {
  utl::error FLW 950 "Placed design fails: [join $failures {, }]."
}

# The flow's run target hides the exit code, so make tests for this file
set handle [open $marker w]
puts $handle "placement, timing setup and supplies checked"
close $handle
