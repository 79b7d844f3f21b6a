# ----------------------------------------------------------------------
# eco.mk: release 1.2, metal-only change on the release 1.1 layout
# ----------------------------------------------------------------------

ECO_WORK    := build/eco
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch eco/bench.patch)
ECO_STAMP   := $(ECO_SRC)/inputs.sha256

# The copy takes what the patches touch and what its own checks call
ECO_COPIED  := rtl tb tests scripts tools models constraints design.json

.PHONY: eco-source

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is made again when a patch or a copied file changes. The frozen
# files in the project stay as release 1.1 has them.
$(ECO_STAMP): FORCE
	mkdir -p $(ECO_SRC)
	sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else \
	  find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha256.new -exec rm -rf {} + && \
	  cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $@.new $@; fi

eco-source: $(ECO_STAMP)

# ----------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------

# The change is a flow variant of its own beside the release 1.1 layout,
# which it reads and never writes. ECO_TOP_LAYER is the highest layer that
# the rewired nets may use; the layers above it are held.
ECO_RESULTS      := $(FLOW_WORK)/results/asap7/normanby_arb/eco
ECO_LOGS         := $(FLOW_WORK)/logs/asap7/normanby_arb/eco
ECO_LAYOUT_MAKE   = $(LAYOUT_MAKE) FLOW_VARIANT=eco
ECO_TOP_LAYER    ?= M4
ECO_BASE_TARGET  ?= final
ECO_LAYOUT_STAMP := $(FLOW_WORK)/eco_layout_inputs.sha256

# Sub-makes of the checks below find the release 1.1 layout built. Each
# that named the base target again would run its final step, whose clock
# report calls make once more, and so without end.
ECO_SUBMAKE = $(MAKE) ECO_BASE_TARGET=
ECO_FINAL_DEF     = $(ECO_RESULTS)/6_final.def

.PHONY: eco-layout

$(ECO_LAYOUT_STAMP): $(ECO_BASE_TARGET) FORCE
	mkdir -p $(@D)
	new=$@.$$$$; \
	{ echo "ECO_TOP_LAYER $(ECO_TOP_LAYER)"; \
	  sha256sum eco/eco.tcl eco/spares_used.tsv $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/scan_chains.tsv; } > $$new \
	  || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else rm -rf $(ECO_RESULTS) $(ECO_LOGS); mv $$new $@; fi

# The script edits and routes; the stock final step then writes the DEF,
# netlist and parasitics, and the GDS merge follows
$(ECO_FINAL_DEF): $(ECO_LAYOUT_STAMP)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_DIR=../base ECO_FLOW_SCRIPTS=$(abspath flow/scripts) ECO_SPARES=$(abspath eco/spares_used.tsv) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_SLACK_TOLERANCE=1
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT_MAKE) do-6_report
	$(ECO_LAYOUT_MAKE) do-gds
	test -s $@

eco-layout: $(ECO_FINAL_DEF)

# ----------------------------------------------------------------------
# Checks of the changed layout
# ----------------------------------------------------------------------

include eco/checks.mk
include eco/pulse.mk

ECO_REPORTS       = $(FLOW_WORK)/reports/asap7/normanby_arb/eco
ECO_LAYER_REPORT  = $(ECO_REPORTS)/layer_diff.txt
ECO_DRC_NEEDED    = $(ECO_REPORTS)/drc_windows_needed.txt
ECO_REBUILT_VIEWS = $(ECO_WORK)/views/rebuilt
ECO_VIEWS_FLAGS   = VIEWS_INPUT=$(ECO_RESULTS) VIEWS_WORK=$(ECO_WORK)/views \
                    VIEWS_CLOCK_REPORTS=$(ECO_REPORTS) VIEWS_USED_SPARES=$(ECO_SPARES_USED)

.PHONY: eco-final-checks eco-clock-report eco-layer-diff eco-routed-image eco-views eco-views-check

# Wires and vias changed per layer against release 1.1, the rewired nets
# and whether each was touched on purpose or moved as a neighbour
eco-layer-diff: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/layer_diff.py --before $(FLOW_RESULTS)/6_final.def --after $(ECO_FINAL_DEF) \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --touched $(ECO_RESULTS)/eco_nets.txt \
	  --report $(ECO_LAYER_REPORT) --windows $(ECO_DRC_NEEDED) --image $(ECO_REPORTS)/eco_changes.png

# Masks: merged geometry of each metal and via layer in the two GDS files.
# A via whose enclosure lies inside an existing wire changes the layout's
# wiring but not the mask. The held layers must come out unchanged, and a
# copy of the ECO GDS with one added M5 shape must fail.
ECO_FINAL_GDS   = $(ECO_RESULTS)/6_final.gds
ECO_MASK_LYT    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO_MASK_HELD   = M5,V5,M6,V6,M7,V7,M8,V8,M9
ECO_MASK_REPORT = $(ECO_REPORTS)/mask_diff.txt
ECO_MASK_BAD    = $(ECO_CHECKS)/mask_bad

.PHONY: eco-mask-diff eco-mask-diff-bad

eco-mask-diff: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/mask_diff.py compare --before $(FLOW_RESULTS)/6_final.gds --after $(ECO_FINAL_GDS) \
	  --lyt $(ECO_MASK_LYT) --held $(ECO_MASK_HELD) --report $(ECO_MASK_REPORT) --jobs 4

eco-mask-diff-bad: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_MASK_BAD)
	$(PYTHON) scripts/mask_diff.py doctor --in $(ECO_FINAL_GDS) --out $(ECO_MASK_BAD)/m5_added.gds \
	  --lyt $(ECO_MASK_LYT) --layer M5
	$(EXPECT_MISS) $(ECO_MASK_BAD)/compare.log 'M5 .*CHANGED.*held.*|held layers changed: M5: FAIL' \
	  $(PYTHON) scripts/mask_diff.py compare --before $(FLOW_RESULTS)/6_final.gds --after $(ECO_MASK_BAD)/m5_added.gds \
	  --lyt $(ECO_MASK_LYT) --held $(ECO_MASK_HELD) --jobs 4
	rm -f $(ECO_MASK_BAD)/m5_added.gds

eco-clock-report: $(ECO_FINAL_DEF)
	$(ECO_SUBMAKE) clock-report ROUTED_DEF=$(ECO_FINAL_DEF) ROUTED_SPEF=$(ECO_RESULTS)/6_final.spef \
	  FLOW_REPORTS=$(ECO_REPORTS)

eco-routed-image: $(ECO_FINAL_DEF)
	LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_IMAGE=$(ECO_RESULTS)/6_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/image.tcl

eco-views: $(ECO_FINAL_DEF)
	$(ECO_SUBMAKE) views $(ECO_VIEWS_FLAGS) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-check: $(ECO_FINAL_DEF)
	$(ECO_SUBMAKE) views-check $(ECO_VIEWS_FLAGS) VIEWS_DIR=$(ECO_VIEWS_DIR)

# The own checks of release 1.2, each bad case with them. The netlist
# checks of release 1.1 run on the changed netlist, with the release 1.2
# pulse test in place of the release 1.1 one.
ECO_VIEWS_DIR ?= views/eco

eco-final-checks: $(ECO_FINAL_DEF)
	$(ECO_SUBMAKE) eco-check-floorplan eco-check-floorplan-case eco-scan-shift eco-scan-shift-bad
	$(ECO_SUBMAKE) xprop utilization-routed CHECK_NETLIST=$(ECO_NETLIST) CHECK_ROUTED_DEF=$(ECO_DEF) \
	  CHECKS_WORK=$(ECO_CHECKS)
	$(ECO_SUBMAKE) eco-pulse-test eco-pulse-test-base-miss
	$(ECO_SUBMAKE) -j3 eco-clock-report eco-pulse-test-sdf eco-layer-diff eco-routed-image
	$(ECO_SUBMAKE) eco-mask-diff eco-mask-diff-bad
	$(ECO_SUBMAKE) -j4 eco-views ECO_VIEWS_DIR=$(ECO_REBUILT_VIEWS)
	$(ECO_SUBMAKE) eco-views-check ECO_VIEWS_DIR=$(ECO_REBUILT_VIEWS)

# ----------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------

.PHONY: eco-function

eco-function: $(ECO_STAMP)
	signoff run signoff/normanby_arb_eco.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/eco_function

# ----------------------------------------------------------------------
# DRC windows over the changed wires
# ----------------------------------------------------------------------

# The deck runs on sampled windows. Each window that holds a changed
# shape must be drawn at least once, by the whole run or by a seeded draw
# of the DRC check alone, each with its own folder. A draw runs its
# windows on every core, so the draws go one after another.
ECO_DRC_SEEDS ?= 2 3 4 5 14 21 25 30
ECO_DRC_DRAWS  = $(BUILD)/signoff/eco/drc $(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/eco_drc_s$(seed)/drc)

.PHONY: eco-drc-draws eco-drc-windows

eco-drc-draws: $(ECO_FINAL_DEF)
	for seed in $(ECO_DRC_SEEDS); do \
	  nice -n 15 signoff run $(ECO_SIGNOFF_CFG) --only drc --seed $$seed \
	    --out $(BUILD)/signoff/eco_drc_s$$seed > $(BUILD)/signoff/eco_drc_s$$seed.log 2>&1 || exit 1; \
	done

eco-drc-windows:
	$(PYTHON) scripts/drc_windows.py --need $(ECO_DRC_NEEDED) $(ECO_DRC_DRAWS)
