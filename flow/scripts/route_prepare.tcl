# ----------------------------------------------------------------------
# route_prepare.tcl: timing gate and decap ahead of detailed routing
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir route_gate.tcl]
source [file join $script_dir decap.tcl]
