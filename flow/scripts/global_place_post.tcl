# ----------------------------------------------------------------------
# global_place_post.tcl: scan, controllers and spares after placement
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir controller_place.tcl]
source [file join $script_dir spare_cells.tcl]
