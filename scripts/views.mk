# ----------------------------------------------------------------------
# views.mk: hand-off views of the routed block and their checks
# ----------------------------------------------------------------------

# The views are built from the flow's final results unless VIEWS_INPUT
# names a copy. VIEWS_LIB_DIR holds the sequential Liberty copies of the
# clock report, and VIEWS_CLOCK_REPORTS its tables.
VIEWS_INPUT         ?= $(FLOW_RESULTS)
VIEWS_LIB_DIR       ?= $(CLOCK_LIB_DIR)
VIEWS_CLOCK_REPORTS ?= $(FLOW_REPORTS)
VIEWS_WORK          ?= build/views

# The list of used spares, for a layout that has connected some
VIEWS_USED_SPARES   ?=
VIEWS_DIR           := views

VIEWS_MODES   := func shift capture
VIEWS_CORNERS := ss ff
VIEWS_PAIRS   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# $(call views_libs,SS or FF)
views_libs = $(foreach vt,$(CLOCK_VTS), \
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(ASAP7_LIB)/fakeregfile_32x46.lib

VIEWS_LIBS_ss = $(strip $(call views_libs,SS))
VIEWS_LIBS_ff = $(strip $(call views_libs,FF))

# The port driver of the mode files, for the wrapper
VIEWS_DRIVER_LIB_ss = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
VIEWS_DRIVER_LIB_ff = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

VIEWS_DB   = $(VIEWS_INPUT)/6_final.odb
VIEWS_DEF  = $(VIEWS_INPUT)/6_final.def
VIEWS_SPEF = $(VIEWS_INPUT)/6_final.spef
VIEWS_SDCS = $(wildcard constraints/*.sdc)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

VIEWS_LEF       ?= $(VIEWS_DIR)/normanby_arb.lef
VIEWS_MODELS    := $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_DIR)/normanby_arb_$(pair).lib)
VIEWS_MODE_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/normanby_arb_$(mode).sdc)
VIEWS_SCAN      := $(VIEWS_DIR)/normanby_arb_scan.tsv
VIEWS_SCAN_DEF  := $(VIEWS_DIR)/normanby_arb_scan.def
VIEWS_SPARES    := $(VIEWS_DIR)/normanby_arb_spares.tsv
VIEWS_SMALL     := $(VIEWS_LEF) $(VIEWS_MODELS) $(VIEWS_MODE_SDCS) $(VIEWS_SCAN) $(VIEWS_SCAN_DEF) \
                   $(VIEWS_SPARES)
VIEWS_LARGE     := $(addprefix $(VIEWS_WORK)/normanby_arb.,v spef gds)
VIEWS_MANIFEST  := $(VIEWS_DIR)/manifest.txt

# Raw views and the check's tables stay for their logs and later runs
.SECONDARY: $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_WORK)/raw/normanby_arb_$(pair).lib \
              $(addprefix $(VIEWS_WORK)/check/,flat/$(pair).tsv wrapper/$(pair).v wrapper/$(pair).tsv)) \
            $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/raw/normanby_arb_$(mode).sdc)

.PHONY: views views-check views-lef-check views-timing-check views-sdc-check \
        views-bad views-lef-bad views-sdc-bad views-timing-bad views-scan-bad

views: $(VIEWS_MANIFEST)

$(VIEWS_LEF): $(VIEWS_WORK)/raw/normanby_arb.lef scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py lef $< $@ --generator flow/scripts/views_lef.tcl

# The model takes the outline from the abstract and the derates from the
# mode's written constraints
$(VIEWS_DIR)/normanby_arb_%.lib: $(VIEWS_WORK)/raw/normanby_arb_%.lib $(VIEWS_LEF) $(VIEWS_MODE_SDCS) \
                                 scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py liberty $< $@ --mode $(word 1,$(subst _, ,$*)) \
	  --corner $(word 2,$(subst _, ,$*)) --lef $(VIEWS_LEF) \
	  --sdc $(VIEWS_DIR)/normanby_arb_$(word 1,$(subst _, ,$*)).sdc --generator flow/scripts/views_model.tcl

$(VIEWS_DIR)/normanby_arb_%.sdc: $(VIEWS_WORK)/raw/normanby_arb_%.sdc scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py sdc $< $@ --mode $* --generator flow/scripts/views_sdc.tcl

$(VIEWS_SCAN) $(VIEWS_SCAN_DEF) &: $(VIEWS_INPUT)/scan_chains.tsv $(VIEWS_DEF) flow/config.mk scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py scan $(VIEWS_SCAN) --scan-def $(VIEWS_SCAN_DEF) \
	  --chains $(VIEWS_INPUT)/scan_chains.tsv --def $(VIEWS_DEF) --config flow/config.mk \
	  $(if $(VIEWS_USED_SPARES),--used-spares $(VIEWS_USED_SPARES)) --generator scripts/views_files.py

$(VIEWS_SPARES): $(VIEWS_DEF) flow/config.mk scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py spares $@ --def $(VIEWS_DEF) --config flow/config.mk \
	  $(if $(VIEWS_USED_SPARES),--used-spares $(VIEWS_USED_SPARES)) --generator scripts/views_files.py

# The netlist, parasitics and GDS are the layout's own. ASAP7 has one set
# of extraction rules, so one SPEF serves both corners.
$(VIEWS_WORK)/normanby_arb.v: $(VIEWS_INPUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/normanby_arb.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# The copy of the GDS has its dates cleared, so that its checksum is the
# same from every build of the layout
$(VIEWS_WORK)/normanby_arb.gds: $(VIEWS_INPUT)/6_final.gds scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py gds $< $@

$(VIEWS_MANIFEST): $(VIEWS_SMALL) $(VIEWS_LARGE) scripts/views_files.py
	$(PYTHON) scripts/views_files.py manifest $@ --views $(VIEWS_SMALL) --large $(VIEWS_LARGE) \
	  --generator scripts/views_files.py

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

VIEWS_CHECK_WORK   = $(VIEWS_WORK)/check
VIEWS_CLOCK_TABLES = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CLOCK_REPORTS)/clock_$(mode).tsv)

views-check: views-lef-check views-pins-check views-sdc-check views-timing-check

views-bad: views-lef-bad views-pins-bad views-sdc-bad views-timing-bad views-scan-bad

# Outline and pins as release 1.2 had them, so that the chip floorplan
# takes the abstract with no change: the abstract without its obstructions
# must hash to the value recorded from release 1.2's
VIEWS_PINS_RELEASE = tests/cases/views_pins/release_1.2.sha256

views-pins-check: $(VIEWS_LEF)
	$(PYTHON) scripts/views_check.py pins --lef $(VIEWS_LEF) --reference $(VIEWS_PINS_RELEASE)

# A copy with one pin moved by one track must fail
VIEWS_PINS_BAD = $(VIEWS_WORK)/pins_bad
views-pins-bad: $(VIEWS_LEF)
	mkdir -p $(VIEWS_PINS_BAD)
	awk '/^  PIN ig0_ready/ { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; done = 1 } 1' \
	  $(VIEWS_LEF) > $(VIEWS_PINS_BAD)/normanby_arb.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_PINS_BAD)/normanby_arb.lef
	$(EXPECT_MISS) $(VIEWS_PINS_BAD)/result.txt 'outline and pins differ from the release .*: FAIL' \
	  $(PYTHON) scripts/views_check.py pins --lef $(VIEWS_PINS_BAD)/normanby_arb.lef \
	  --reference $(VIEWS_PINS_RELEASE)

views-lef-check: $(VIEWS_LEF)
	$(PYTHON) scripts/views_check.py lef --lef $(VIEWS_LEF) --def $(VIEWS_DEF)

# Port slacks of the flat layout, one session for each mode and corner
$(VIEWS_CHECK_WORK)/flat/%.tsv: $(VIEWS_DEF) $(VIEWS_SPEF) scripts/views_flat.tcl $(VIEWS_SDCS)
	@mkdir -p $(@D)
	@echo "views flat: $*, log in $(@:.tsv=.log)"
	@VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LEFS="$(CLOCK_LEFS)" \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" VIEWS_ROOT=$(CURDIR) VIEWS_TABLE=$@ \
	  openroad -no_splash -threads 1 -exit scripts/views_flat.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

# The same ports with the block as its model, in a wrapper
$(VIEWS_CHECK_WORK)/wrapper/%.v: $(VIEWS_DIR)/normanby_arb_%.lib scripts/views_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_check.py wrapper $< $@

$(VIEWS_CHECK_WORK)/wrapper/%.tsv: $(VIEWS_DIR)/normanby_arb_%.lib $(VIEWS_CHECK_WORK)/wrapper/%.v \
                                   $(VIEWS_CHECK_WORK)/flat/%.tsv scripts/views_wrapper.tcl $(VIEWS_SDCS)
	@VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_MODEL=$< VIEWS_NETLIST=$(VIEWS_CHECK_WORK)/wrapper/$*.v \
	  VIEWS_DRIVER_LIB=$(VIEWS_DRIVER_LIB_$(word 2,$(subst _, ,$*))) \
	  VIEWS_FLAT=$(VIEWS_CHECK_WORK)/flat/$*.tsv VIEWS_ROOT=$(CURDIR) VIEWS_TABLE=$@ \
	  sta -no_splash -threads 1 -exit scripts/views_wrapper.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

views-timing-check: $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_CHECK_WORK)/flat/$(pair).tsv \
                      $(VIEWS_CHECK_WORK)/wrapper/$(pair).tsv)
	$(PYTHON) scripts/views_check.py timing --flat $(VIEWS_CHECK_WORK)/flat \
	  --wrapper $(VIEWS_CHECK_WORK)/wrapper --clock-tables $(VIEWS_CLOCK_TABLES) \
	  --summary $(VIEWS_CHECK_WORK)/timing.txt

# Each mode's constraints are read by the plain timer, from a folder that
# holds only them and the hand-off netlist
views-sdc-check: $(VIEWS_MODE_SDCS) $(VIEWS_WORK)/normanby_arb.v
	for mode in $(VIEWS_MODES); do \
	  bash scripts/views_sdc_check.sh $(VIEWS_DIR)/normanby_arb_$$mode.sdc $(VIEWS_WORK)/normanby_arb.v \
	    $(VIEWS_CHECK_WORK)/sdc/$$mode $(VIEWS_LIBS_ss) || exit 1; \
	done

# ----------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------

# The abstract with ig0_valid moved from M5 to M7 must fail
views-lef-bad: $(VIEWS_LEF)
	mkdir -p $(VIEWS_CHECK_WORK)/lef_bad
	sed -f $(CHECKS_CASES)/views_lef_bad/wrong_layer.sed $(VIEWS_LEF) > $(VIEWS_CHECK_WORK)/lef_bad/normanby_arb.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_CHECK_WORK)/lef_bad/normanby_arb.lef
	$(EXPECT_MISS) $(VIEWS_CHECK_WORK)/lef_bad/result.txt '^FAIL pin ig0_valid' \
	  $(PYTHON) scripts/views_check.py lef --lef $(VIEWS_CHECK_WORK)/lef_bad/normanby_arb.lef --def $(VIEWS_DEF)

# The scan description of a layout whose test_mode synchronizer stages
# are not on the chains under their names must stop with no description,
# since the load constraint could not be written
VIEWS_SCAN_BAD = $(VIEWS_CHECK_WORK)/scan_bad

views-scan-bad: $(VIEWS_INPUT)/scan_chains.tsv $(VIEWS_DEF) scripts/views_files.py
	mkdir -p $(VIEWS_SCAN_BAD)
	sed 's/u_test_mode_sync\.sync_stage1/u_mode_sync.sync_stage1/' $(VIEWS_INPUT)/scan_chains.tsv \
	  > $(VIEWS_SCAN_BAD)/scan_chains.tsv
	sed 's/u_test_mode_sync\.sync_stage1/u_mode_sync.sync_stage1/' $(VIEWS_DEF) > $(VIEWS_SCAN_BAD)/6_final.def
	! cmp -s $(VIEWS_INPUT)/scan_chains.tsv $(VIEWS_SCAN_BAD)/scan_chains.tsv
	rm -f $(VIEWS_SCAN_BAD)/normanby_arb_scan.tsv
	$(PYTHON) scripts/views_files.py scan $(VIEWS_SCAN_BAD)/normanby_arb_scan.tsv \
	  --scan-def $(VIEWS_SCAN_BAD)/normanby_arb_scan.def --chains $(VIEWS_SCAN_BAD)/scan_chains.tsv \
	  --def $(VIEWS_SCAN_BAD)/6_final.def --config flow/config.mk --generator scripts/views_files.py \
	  > $(VIEWS_SCAN_BAD)/result.txt 2>&1; test $$? -eq 2
	cat $(VIEWS_SCAN_BAD)/result.txt
	grep -q 'u_test_mode_sync.sync_stage1.* is on no chain' $(VIEWS_SCAN_BAD)/result.txt
	test ! -e $(VIEWS_SCAN_BAD)/normanby_arb_scan.tsv
	@echo "views-scan-bad: missing synchronizer stages caught: PASS"

# The functional constraints with case analysis on a pin that is not in
# the netlist must fail
views-sdc-bad: $(VIEWS_DIR)/normanby_arb_func.sdc $(VIEWS_WORK)/normanby_arb.v
	mkdir -p $(VIEWS_CHECK_WORK)/sdc_bad
	sed -f $(CHECKS_CASES)/views_sdc_bad/missing_pin.sed $< > $(VIEWS_CHECK_WORK)/sdc_bad/normanby_arb_func.sdc
	! cmp -s $< $(VIEWS_CHECK_WORK)/sdc_bad/normanby_arb_func.sdc
	$(EXPECT_MISS) $(VIEWS_CHECK_WORK)/sdc_bad/result.txt 'reads with warnings or errors: FAIL' \
	  bash scripts/views_sdc_check.sh $(VIEWS_CHECK_WORK)/sdc_bad/normanby_arb_func.sdc \
	  $(VIEWS_WORK)/normanby_arb.v $(VIEWS_CHECK_WORK)/sdc_bad/run $(VIEWS_LIBS_ss)

# The functional SS model with 100 ps and more added to each egress valid
# output's delay must fail the egress output setup
VIEWS_BAD = $(VIEWS_CHECK_WORK)/timing_bad

views-timing-bad: $(VIEWS_DIR)/normanby_arb_func_ss.lib $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_CHECK_WORK)/wrapper/$(pair).tsv)
	mkdir -p $(VIEWS_BAD)/wrapper
	sed -f $(CHECKS_CASES)/views_timing_bad/late_valid.sed $< > $(VIEWS_BAD)/normanby_arb_func_ss.lib
	! cmp -s $< $(VIEWS_BAD)/normanby_arb_func_ss.lib
	cp $(VIEWS_CHECK_WORK)/wrapper/*.tsv $(VIEWS_BAD)/wrapper/
	$(PYTHON) scripts/views_check.py wrapper $(VIEWS_BAD)/normanby_arb_func_ss.lib $(VIEWS_BAD)/func_ss.v
	VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_MODEL=$(VIEWS_BAD)/normanby_arb_func_ss.lib \
	  VIEWS_NETLIST=$(VIEWS_BAD)/func_ss.v VIEWS_DRIVER_LIB=$(VIEWS_DRIVER_LIB_ss) \
	  VIEWS_FLAT=$(VIEWS_CHECK_WORK)/flat/func_ss.tsv VIEWS_ROOT=$(CURDIR) \
	  VIEWS_TABLE=$(VIEWS_BAD)/wrapper/func_ss.tsv \
	  sta -no_splash -threads 1 -exit scripts/views_wrapper.tcl > $(VIEWS_BAD)/wrapper.log 2>&1
	$(EXPECT_MISS) $(VIEWS_BAD)/result.txt '^func +ss +eg +out +setup .*FAIL' \
	  $(PYTHON) scripts/views_check.py timing --flat $(VIEWS_CHECK_WORK)/flat \
	  --wrapper $(VIEWS_BAD)/wrapper --clock-tables $(VIEWS_CLOCK_TABLES)
