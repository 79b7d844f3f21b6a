# ----------------------------------------------------------------------
# config.mk: layout settings for normanby_arb on ASAP7
# ----------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = normanby_arb
export DESIGN_NICKNAME = normanby_arb
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# RVT gives flops, clock buffers, taps and fill; LVT and SLVT are there
# for late paths and the clock controllers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

export ADDITIONAL_LEFS = $(RAM_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB)

# The RAM has a typical view only, so both corners read it
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB)

# The RAM has no layout of its own in the kit
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------

# One layout serves both grades. The 8000 grade's constraints are the 7200
# ones with shorter periods and crossing bounds, so the layout is placed,
# repaired and gated on them, and meets the 7200 grade with room to spare.
export REPAIR_SDC_DIR = constraints/8000
export SDC_FILE       = $(ROOT_DIR)/$(REPAIR_SDC_DIR)/func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/scripts/floorplan.tcl
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 1.4
# Core of the release 1.1 outline, 166.428 x 118.800 um, in sites and rows
export FLOORPLAN_CORE_SITES  = 2962 416

# Signals stay on M2 to M7. M1 holds the cells' pins and rails only, and
# M8 and M9 are left to the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_FLOP_CELL        = SDFHx1_ASAP7_75t_R

# The clock switches' select flops stay off the chains, because shifting
# them would stop the shift clock. The port enables stay off too, because
# an unload could leave one set while its logic holds scan data.
export SCAN_EXCLUDE          = u_clock_controller_*.u_switch.* u_port_enable_*

export IO_CONSTRAINTS        = $(FLOW_DIR)/scripts/pins.tcl

export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/scripts/macros.tcl
export RAM_KEEPOUT           = 5.0

# Rows reach within 1 um of a RAM, half the platform's halo, so that hold
# buffers can stand next to its pins. The RAM grid in pdn.tcl uses the
# same halo.
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0

export PDN_TCL               = $(FLOW_DIR)/scripts/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A target density 10 points over the utilization spreads the cells just
# enough to leave room for the tree and hold buffers without long wires.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains stitched by location, the clock controllers at the centre
# of their sinks, then the spare cell clusters
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place_post.tcl
export SCAN_CHAINS            = 8

# Spare cells: a cluster within SPARE_REACH um (Manhattan) of every point
# of the core, and one beside each clock controller. The mix follows the
# synthesized netlist's most used functions, at one or two drives; the
# controller clusters add the clock path's own cells.
export SPARE_PREFIX           = spare
export SPARE_REACH            = 25
export SPARE_CELLS            = INVx1_R:2 INVx3_R:1 BUFx2_R:1 BUFx4_R:1 \
                                NAND2x1_R:2 NOR2x1_R:2 AND2x2_R:1 OR2x2_R:1 \
                                AO21x1_R:1 AO32x1_R:1 OA21x2_R:1 OA211x2_R:1 \
                                AOI21x1_R:1 OAI21x1_R:1 OAI22x1_R:1 \
                                XOR2x2_R:1 XNOR2x2_R:1 SDFHx1_R:2
export SPARE_CONTROLLER_CELLS = ICGx2_SL:1 AND2x4_SL:1 OR2x6_SL:1 BUFx4_SL:1 \
                                INVx1_SL:2 DFFASRHQNx1_R:1

export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_views.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each controller moves to the centre of its sinks, the RAM clock pins
# leave their nets, and clock wires are estimated on M5.
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_prepare.tcl

# SLVT buffers keep the tree within 200 ps of the 350 ps insertion budget.
# The skew bound leaves half the 80 ps limit for routing, and the tree gets
# the trunk rule from cts_finish.tcl, so the builder's own rule is off.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx12_ASAP7_75t_SL \
                  -max_skew 40 -max_slew 60 -apply_ndr none

# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_finish.tcl
export CTS_REPAIR_SDC         = $(ROOT_DIR)/$(REPAIR_SDC_DIR)/func.sdc
export CTS_SHIFT_SDC          = $(ROOT_DIR)/$(REPAIR_SDC_DIR)/shift.sdc
export CTS_REPAIR_ROOT        = $(ROOT_DIR)

# Clock trunks: double width and spacing on M5 to M7
export CLOCK_TRUNK_LAYERS     = M5 M7

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Hold is repaired 10 ps past the SDC's own 8 ps uncertainty, which the
# routed parasitics partly take back. Shift mode gets 15 ps, because its
# paths from scan_in start at one register's clock and take the full
# derate against the capturing register's.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
export SHIFT_HOLD_MARGIN  = 15

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Worst slack of any clock, in ps, that detailed routing may start from.
# The decap goes in after that check.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_prepare.tcl
export ROUTE_SETUP_FLOOR    = -20
export ROUTE_HOLD_FLOOR     = -5

# Decap target in pF, derived in the Block Specification's power section.
# The cells' capacitance comes from the table of scripts/decap_cells.py.
export DECAP_TARGET = 60
export DECAP_TABLE  = $(FLOW_DIR)/decap_cells.tsv
export DECAP_CELLS  = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                      DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Every mode at both corners, on extracted wires, ahead of the fillers
export PRE_FILLCELL_TCL  = $(FLOW_DIR)/scripts/eco_route.tcl
export ECO_SETUP_MARGIN  = 50
export ECO_HOLD_MARGIN   = 10

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

# FILL_CELLS is given on make's command line in flow.mk, because the
# platform appends its decap cells of every further Vt to this file's list.

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
