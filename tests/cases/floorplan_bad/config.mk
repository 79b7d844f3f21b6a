# ----------------------------------------------------------------------
# config.mk: settings read with the bad layout
# ----------------------------------------------------------------------

export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 1.4
export RAM_KEEPOUT           = 5.0
export SCAN_CHAINS           = 1
export SCAN_EXCLUDE          = u_clock_controller_*.u_switch.*
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export SPARE_PREFIX          = spare
export SPARE_REACH           = 25
export SPARE_CELLS           = INVx1_R:2 NAND2x1_R:1
export SPARE_CONTROLLER_CELLS = ICGx2_SL:1
