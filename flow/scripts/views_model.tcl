# ----------------------------------------------------------------------
# views_model.tcl: timing model of the block, one mode and corner
# ----------------------------------------------------------------------

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_DB VIEWS_SPEF VIEWS_LIBS VIEWS_ROOT VIEWS_MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_model: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_LIBS)] {
  if {![file readable $path]} {
    puts stderr "views_model: cannot read $path"
    exit 2
  }
}

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# ----------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------

read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The model is written without the port drivers of the mode file. A
# driver on a port would be counted into every arc of that port, and the
# top level adds its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  puts "views_model: port driver left out: [lrange $args 0 3]"
}

set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEWS_ROOT)
read_sdc constraints/$mode.sdc
cd $here

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

write_timing_model -library_name normanby_arb_${mode}_$corner $::env(VIEWS_MODEL)
puts "views_model: $mode $corner written to $::env(VIEWS_MODEL)"
