# ----------------------------------------------------------------------
# grade_views_sdc.tcl: a grade's constraints, one mode and corner
# ----------------------------------------------------------------------

foreach name {VIEWS_MODE VIEWS_CONSTRAINTS VIEWS_DEF VIEWS_SPEF VIEWS_LEFS VIEWS_LIBS VIEWS_ROOT VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "grade_views_sdc: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $::env(VIEWS_LEFS) $::env(VIEWS_LIBS)] {
  if {![file readable $path]} {
    puts stderr "grade_views_sdc: cannot read $path"
    exit 2
  }
}

set sdc $::env(VIEWS_CONSTRAINTS)/$::env(VIEWS_MODE).sdc

# ----------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------

# The layout is read from its DEF, as the sign-off reads it, so that each
# budget's reference register is chosen as there. The layout tool's own
# session counts the RAM clock pins among the tree's sinks.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEWS_ROOT)
read_sdc $sdc
cd $here

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

write_sdc -digits 4 $::env(VIEWS_SDC)
puts "grade_views_sdc: $sdc written to $::env(VIEWS_SDC)"
