# ----------------------------------------------------------------------
# synth.tcl: gatesyn script for normanby_arb at the slow corner
# ----------------------------------------------------------------------

lassign $argv out_dir threads units
set top normanby_arb

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# RVT comes first, so it sets the units and gives the flops. LVT and SLVT
# serve late paths. The RAM's own view is in ns and pF, so it must come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_groups {
  AO_{VT}_SS_nldm_211120.lib.gz
  INVBUF_{VT}_SS_nldm_220122.lib.gz
  OA_{VT}_SS_nldm_211120.lib.gz
  SEQ_{VT}_SS_nldm_220123.lib
  SIMPLE_{VT}_SS_nldm_211120.lib.gz
}
foreach vt {RVT LVT SLVT} {
  foreach group $lib_groups {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list \{VT\} $vt] $group]
  }
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# The platform's list, plus DFFHQx4, which has no scan twin. No scan flop
# has an asynchronous reset, so only the clock switch may map to one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# QUEUE_DEPTH overrides the RTL's default only where make is given one.
if {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne ""} {
  read_rtl -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_rtl -top $top -ignore_assertions $::env(SYNTH_SOURCES)

# The netlist is built flat. A second run with the word units keeps every
# module apart, only to count cells by unit, because kept borders cost
# timing on the paths that cross them.
if {$units eq "units"} {
  set_keep_hierarchy -all
}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that registers pair one to one with the RTL in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A netlist simulation from unknown values must agree with the RTL's, but
# some choices with equal arms left the egress data unknown after reset.
set_design_rules -needed_arms

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results
report_results > $out_dir/results.txt

# SLVT share, held under a quarter of all cells at sign-off
set cells [get_cells *]
set slvt_cells 0
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt_cells
  }
}
set slvt_line [format "SLVT cells %d of %d (%.1f%%)" $slvt_cells [llength $cells] [expr {100.0 * $slvt_cells / [llength $cells]}]]
puts $slvt_line
set results [open $out_dir/results.txt a]
puts $results $slvt_line
close $results

if {$units eq "units"} {
  report_cell_usage > $out_dir/cells_by_unit.txt
} else {
  report_cell_usage > $out_dir/cells.txt
  report_estimate > $out_dir/estimate.txt
  write_register_record $out_dir/registers.tsv
  write_netlist $out_dir/$top.v
}
