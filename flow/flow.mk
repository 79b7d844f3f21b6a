# ----------------------------------------------------------------------
# flow.mk: layout targets from the synthesized netlist
# ----------------------------------------------------------------------

FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_WORK    ?= $(abspath build/flow)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/normanby_arb/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/normanby_arb/base
FLOW_SDC     ?= constraints/8000/func.sdc
FLOW_THREADS ?= 8

# The flow's own synthesis is skipped. Its netlist and constraints are
# copied in, and make is told to take them as up to date.
FLOW_NETLIST     = $(FLOW_RESULTS)/1_2_yosys.v
FLOW_CONSTRAINTS = $(FLOW_RESULTS)/1_2_yosys.sdc

# Fillers only: the decap went in ahead of detailed routing, where it
# cannot break the spacing to routed wires. On the command line, so that
# the platform cannot add the decap cells of every Vt to the list.
FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

LAYOUT_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
              NUM_CORES=$(FLOW_THREADS) FILL_CELLS="$(FILL_CELLS)" \
              -o $(FLOW_NETLIST) -o $(FLOW_CONSTRAINTS)

.PHONY: floorplan place cts route final place-checks check-floorplan-case layout-image \
        routed-image clock-report check-clock-case leakage-report

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# The stock flow goes by file dates and never looks at the hooks. Each stamp
# holds the hashes of a group of inputs and is rewritten only when one of
# them changes. The results of the stages that the group feeds are then
# removed, so that those stages run again and no others do.
EARLY_INPUTS = $(SYNTH_NETLIST) $(wildcard constraints/*.sdc constraints/8000/*.sdc) flow/config.mk \
               $(addprefix flow/scripts/,floorplan.tcl pins.tcl macros.tcl pdn.tcl \
                 scan_swap.tcl scan_stitch.tcl controller_place.tcl spare_cells.tcl \
                 global_place_post.tcl place_views.tcl)
ROUTE_INPUTS = $(addprefix flow/scripts/,route_prepare.tcl route_gate.tcl decap.tcl) \
               flow/decap_cells.tsv
REPAIR_INPUTS = $(addprefix flow/scripts/,mode_sdc.tcl eco_route.tcl)

# Scripts that only read the finished layout feed no stage
READ_ONLY    = $(addprefix flow/scripts/,views_lef.tcl views_model.tcl views_sdc.tcl image.tcl write_sdf.tcl)
LATE_INPUTS  = $(filter-out $(EARLY_INPUTS) $(ROUTE_INPUTS) $(REPAIR_INPUTS) $(READ_ONLY),$(wildcard flow/scripts/*.tcl))

EARLY_STAMP = $(FLOW_WORK)/early_inputs.sha256
LATE_STAMP  = $(FLOW_WORK)/late_inputs.sha256
ROUTE_STAMP = $(FLOW_WORK)/route_inputs.sha256
REPAIR_STAMP = $(FLOW_WORK)/eco_inputs.sha256

# $(call content_stamp,INPUTS,RESULT PATTERNS)
define content_stamp
	mkdir -p $(@D)
	sha256sum $(1) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else \
	  cd $(FLOW_RESULTS) 2>/dev/null && rm -f $(2); cd $(CURDIR); \
	  cd $(FLOW_LOGS) 2>/dev/null && rm -f $(2); cd $(CURDIR); \
	  mv $@.new $@; fi
endef

$(EARLY_STAMP): $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EARLY_INPUTS),[1-6]_*)

$(LATE_STAMP): $(EARLY_STAMP) FORCE
	$(call content_stamp,$(LATE_INPUTS) $(EARLY_STAMP),[4-6]_*)

# Detailed routing, with the timing gate and the decap ahead of it
$(ROUTE_STAMP): $(LATE_STAMP) FORCE
	$(call content_stamp,$(ROUTE_INPUTS) $(LATE_STAMP),5_2_* 5_3_* 5_route* 6_*)

# The repair after routing and what follows it
$(REPAIR_STAMP): $(ROUTE_STAMP) FORCE
	$(call content_stamp,$(REPAIR_INPUTS) $(ROUTE_STAMP),5_2_*.sdc 5_3_* 5_route* 6_*)

.PHONY: FORCE
FORCE:

$(FLOW_NETLIST): $(EARLY_STAMP)
	mkdir -p $(@D)
	cp $(SYNTH_NETLIST) $@

$(FLOW_CONSTRAINTS): $(EARLY_STAMP)
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

floorplan: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS)
	$(LAYOUT_MAKE) floorplan

place: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS)
	$(LAYOUT_MAKE) place

cts: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(LATE_STAMP)
	$(LAYOUT_MAKE) cts

# Detailed routing, each mode's constraints resolved on the routed layout,
# then the repair in every mode ahead of the fillers (eco_route.tcl)
ROUTED_ODB = $(FLOW_RESULTS)/5_2_route.odb
MODE_SDCS  = $(foreach mode,func shift capture,$(FLOW_RESULTS)/5_2_$(mode).sdc)

route: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(REPAIR_STAMP)
	$(LAYOUT_MAKE) $(ROUTED_ODB)
	$(MAKE) -j3 $(MODE_SDCS)
	$(LAYOUT_MAKE) route

$(FLOW_RESULTS)/5_2_%.sdc: $(ROUTED_ODB) $(REPAIR_STAMP)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/mode_sdc.tcl) \
	  RUN_LOG_NAME_STEM=5_2_$*_sdc SDC_MODE=$* NUM_CORES=2
	test -s $@

# Fill, final DEF, netlist, database, parasitics and the merged GDS, then
# the clock measurement on the routed layout
final: route
	$(LAYOUT_MAKE) finish
	$(MAKE) -j3 clock-report

# ----------------------------------------------------------------------
# Placed views and checks
# ----------------------------------------------------------------------

PLACED_DEF    = $(FLOW_RESULTS)/3_place.def
PLACED_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv

# Legal placement, check_setup and connected supplies on the placed design
place-checks: place
	rm -f $(FLOW_RESULTS)/3_place_checks.ok
	cp $(FLOW_SDC) $(FLOW_RESULTS)/3_place_check.sdc
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=3_place_checks
	test -f $(FLOW_RESULTS)/3_place_checks.ok

# The small bad layout must fail with exit code 1, a failed item, and not
# with a crash or a parse error (exit code 2). So must the placed layout
# with one spare cluster taken out, and the placed layout with the scan
# input of the clk_dfi test_mode synchronizer's second stage taken off.
SPARES_BAD_DEF = $(FLOW_WORK)/cases/spares_bad.def
SYNC_BAD_DEF   = $(FLOW_WORK)/cases/sync_bad.def

check-floorplan-case: place
	python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk \
	  --def tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/scan_chains.tsv; \
	  test $$? -eq 1
	mkdir -p $(dir $(SPARES_BAD_DEF))
	sed '/^ *- spare_2_3_[0-9]* /d' $(PLACED_DEF) > $(SPARES_BAD_DEF)
	! cmp -s $(PLACED_DEF) $(SPARES_BAD_DEF)
	scripts/expect_miss.sh $(FLOW_WORK)/cases/spares_bad.txt '^FAIL  spare clusters .*spare_2_3 missing' \
	  python3 scripts/check_floorplan.py --config flow/config.mk --def $(SPARES_BAD_DEF) --chains $(PLACED_CHAINS)
	sed 's/ ( u_clock_controller_dfi\.u_test_mode_sync\.sync_stage2\$$_DFF_P_ SI )//' $(PLACED_DEF) > $(SYNC_BAD_DEF)
	! cmp -s $(PLACED_DEF) $(SYNC_BAD_DEF)
	scripts/expect_miss.sh $(FLOW_WORK)/cases/sync_bad.txt '^FAIL  test_mode synchronizer shift .*dfi.*SI on None' \
	  python3 scripts/check_floorplan.py --config flow/config.mk --def $(SYNC_BAD_DEF) --chains $(PLACED_CHAINS)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

layout-image:
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(FLOW_RESULTS)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/image.tcl

# ----------------------------------------------------------------------
# Routed views and checks
# ----------------------------------------------------------------------

ROUTED_DEF   = $(FLOW_RESULTS)/6_final.def
ROUTED_SPEF  = $(FLOW_RESULTS)/6_final.spef
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/normanby_arb/base

routed-image:
	LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_IMAGE=$(FLOW_RESULTS)/6_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/image.tcl

# The kit's clock gate gives its fall arc a condition that, with the gate
# held open, disables the rise arc in OpenSTA, so the trees would read as
# unclocked. The clock report reads copies without that condition.
ASAP7_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF      = $(FLOW_HOME)/platforms/asap7/lef
CLOCK_LIB_DIR  = $(FLOW_WORK)/liberty
CLOCK_VTS      = RVT LVT SLVT

$(CLOCK_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(ASAP7_LIB)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.partial
	! cmp -s $< $@.partial
	mv $@.partial $@

clock_libs = $(foreach vt,$(CLOCK_VTS), \
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CLOCK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(ASAP7_LIB)/fakeregfile_32x46.lib

CLOCK_SLOW_LIBS = $(strip $(call clock_libs,SS))
CLOCK_FAST_LIBS = $(strip $(call clock_libs,FF))
CLOCK_LEFS      = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_LEF)/fakeregfile_32x46.lef
CLOCK_MODES     = func shift capture
CLOCK_TABLES    = $(foreach mode,$(CLOCK_MODES),$(FLOW_REPORTS)/clock_$(mode).tsv)

# One session for each mode, both corners in each, run side by side
$(FLOW_REPORTS)/clock_%.tsv: $(ROUTED_DEF) $(ROUTED_SPEF) scripts/clock_report.tcl \
                             $(wildcard constraints/*.sdc) $(filter %.lib,$(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS))
	@mkdir -p $(@D)
	@echo "clock report: $* mode, log in $(@:.tsv=.log)"
	@CLOCK_MODE=$* CLOCK_SDC=constraints/$*.sdc CLOCK_ROOT=$(CURDIR) \
	  CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(ROUTED_SPEF) CLOCK_TABLE=$@ \
	  CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SLOW_LIBS="$(CLOCK_SLOW_LIBS)" \
	  CLOCK_FAST_LIBS="$(CLOCK_FAST_LIBS)" \
	  openroad -no_splash -threads 2 -exit scripts/clock_report.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

clock-report: $(CLOCK_TABLES)
	$(PYTHON) scripts/clock_report.py --summary $(FLOW_REPORTS)/clock_report.txt $(CLOCK_TABLES)

# Leakage of the final layout at TT and SS, side by side
LEAK_LIBS = $(foreach vt,$(CLOCK_VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
              $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
            $(ASAP7_LIB)/fakeregfile_32x46.lib
LEAK_TABLES = $(foreach corner,TT SS,$(FLOW_REPORTS)/leakage_$(corner).tsv)

$(FLOW_REPORTS)/leakage_%.tsv: $(ROUTED_DEF) scripts/leakage_report.tcl
	@mkdir -p $(@D)
	@LEAK_CORNER=$* LEAK_DEF=$(ROUTED_DEF) LEAK_LEFS="$(CLOCK_LEFS)" LEAK_TABLE=$@ \
	  LEAK_LIBS="$(strip $(call LEAK_LIBS,$*))" \
	  openroad -no_splash -threads 1 -exit scripts/leakage_report.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }
	@grep -v '^#' $@

leakage-report: $(LEAK_TABLES)

# The bad tables must fail with exit code 1, a missed limit, and not with
# a parse error (exit code 2).
check-clock-case:
	$(PYTHON) scripts/clock_report.py tests/cases/clock_bad/clock_*.tsv; test $$? -eq 1
