# ----------------------------------------------------------------------
# views_sdc.tcl: constraints of one mode, written out whole
# ----------------------------------------------------------------------

foreach name {VIEWS_MODE VIEWS_DB VIEWS_SPEF VIEWS_SLOW_LIBS VIEWS_FAST_LIBS VIEWS_ROOT VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_sdc: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SLOW_LIBS) $::env(VIEWS_FAST_LIBS)] {
  if {![file readable $path]} {
    puts stderr "views_sdc: cannot read $path"
    exit 2
  }
}

set mode $::env(VIEWS_MODE)

# ----------------------------------------------------------------------
# Design and both corners
# ----------------------------------------------------------------------

# Both corners are loaded, so that each budget's reference register is
# the one nearest the mean arrival at every corner, as in the flow.
read_db $::env(VIEWS_DB)
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}

set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEWS_ROOT)
read_sdc constraints/$mode.sdc
cd $here

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

write_sdc -digits 4 $::env(VIEWS_SDC)
puts "views_sdc: $mode written to $::env(VIEWS_SDC)"
