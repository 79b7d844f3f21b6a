# ----------------------------------------------------------------------
# mode_sdc.tcl: one mode's constraints resolved on the routed layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set mode $::env(SDC_MODE)

# The port budgets take their reference pin from the clock arrivals that
# the session can see. With one mode loaded they are that mode's own, so
# the repair after routing reads the result with no other mode beside it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_${mode}_sdc.spef
write_spef $spef
read_spef $spef

set_mode $mode
set ::clock_tree_built 1
set here [pwd]
cd $::env(CTS_REPAIR_ROOT)
source $::env(REPAIR_SDC_DIR)/$mode.sdc
cd $here
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_$mode.sdc
file delete $spef
