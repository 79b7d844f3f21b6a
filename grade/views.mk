# ----------------------------------------------------------------------
# views.mk: hand-off views of the 8000 speed grade, and their checks
# ----------------------------------------------------------------------

# The 8000 grade signs off the release 1.4 layout at its own periods. The
# timing models hold no period, so the grade shares the layout's views in
# GRADE_VIEWS_SHARED, and its own views are the constraints of each mode
# and corner with a manifest. GRADE_VIEWS_DIR moves them elsewhere, which
# the sign-off's comparison with a rebuilt set needs.
GRADE_VIEWS_GRADE         := $(GRADE)
GRADE_VIEWS_RELEASE       := 1.4
GRADE_VIEWS_CONSTRAINTS   := $(GRADE_SDC_DIR)
GRADE_VIEWS_INPUT         ?= $(FLOW_RESULTS)
GRADE_VIEWS_CLOCK_REPORTS ?= $(FLOW_REPORTS)
GRADE_VIEWS_SHARED        ?= views
GRADE_VIEWS_WORK          ?= build/grade/views
GRADE_VIEWS_DIR           ?= views/$(GRADE_VIEWS_GRADE)

# The DEF is read but is no prerequisite, because its rule would first
# bring the layout up to date. The database and the parasitics, written by
# the same final step, stand for it.
GRADE_VIEWS_DB      = $(GRADE_VIEWS_INPUT)/6_final.odb
GRADE_VIEWS_DEF     = $(GRADE_VIEWS_INPUT)/6_final.def
GRADE_VIEWS_SPEF    = $(GRADE_VIEWS_INPUT)/6_final.spef
GRADE_VIEWS_NETLIST = $(GRADE_VIEWS_INPUT)/6_final.v
GRADE_VIEWS_LAYOUT  = $(GRADE_VIEWS_NETLIST) $(GRADE_VIEWS_SPEF) $(GRADE_VIEWS_INPUT)/6_final.gds
GRADE_VIEWS_SOURCES = $(wildcard constraints/*.sdc $(GRADE_VIEWS_CONSTRAINTS)/*.sdc)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

GRADE_VIEWS_SDCS     := $(foreach pair,$(VIEWS_PAIRS),$(GRADE_VIEWS_DIR)/normanby_arb_$(pair).sdc)
GRADE_VIEWS_MANIFEST := $(GRADE_VIEWS_DIR)/manifest.txt
GRADE_VIEWS_MODELS   := $(foreach pair,$(VIEWS_PAIRS),$(GRADE_VIEWS_SHARED)/normanby_arb_$(pair).lib)
GRADE_VIEWS_COMMON   := $(GRADE_VIEWS_MODELS) \
                        $(addprefix $(GRADE_VIEWS_SHARED)/,normanby_arb.lef normanby_arb_scan.def \
                          normanby_arb_scan.tsv normanby_arb_spares.tsv manifest.txt)

.SECONDARY: $(foreach pair,$(VIEWS_PAIRS),$(GRADE_VIEWS_WORK)/raw/normanby_arb_$(pair).sdc \
              $(addprefix $(GRADE_VIEWS_WORK)/check/,flat/$(pair).tsv wrapper/$(pair).v wrapper/$(pair).tsv))

.PHONY: grade-views grade-views-check grade-views-sdc-check grade-views-timing-check \
        grade-views-bad grade-views-sdc-bad grade-views-timing-bad

grade-views: $(GRADE_VIEWS_MANIFEST)

# One session for each mode and corner, with that corner alone loaded, so
# that each budget's reference register is the nearest to the mean there
$(GRADE_VIEWS_WORK)/raw/normanby_arb_%.sdc: $(GRADE_VIEWS_SPEF) scripts/grade_views_sdc.tcl $(GRADE_VIEWS_SOURCES)
	@mkdir -p $(@D)
	@test -s $(GRADE_VIEWS_DEF)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CONSTRAINTS=$(GRADE_VIEWS_CONSTRAINTS) \
	  VIEWS_DEF=$(GRADE_VIEWS_DEF) VIEWS_SPEF=$(GRADE_VIEWS_SPEF) VIEWS_LEFS="$(CLOCK_LEFS)" \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" VIEWS_ROOT=$(CURDIR) VIEWS_SDC=$@ \
	  openroad -no_splash -threads 1 -exit scripts/grade_views_sdc.tcl > $(@:.sdc=.sdc.log) 2>&1 \
	  || { tail -n 20 $(@:.sdc=.sdc.log); exit 1; }

$(GRADE_VIEWS_DIR)/normanby_arb_%.sdc: $(GRADE_VIEWS_WORK)/raw/normanby_arb_%.sdc scripts/views_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_files.py sdc $< $@ --mode $(word 1,$(subst _, ,$*)) \
	  --corner $(word 2,$(subst _, ,$*)) --grade $(GRADE_VIEWS_GRADE) --generator scripts/grade_views_sdc.tcl

# The final netlist, SPEF and GDS must match the large files that the
# shared manifest names, and the shared views the manifest itself
$(GRADE_VIEWS_MANIFEST): $(GRADE_VIEWS_SDCS) $(GRADE_VIEWS_COMMON) $(GRADE_VIEWS_LAYOUT) scripts/views_files.py
	$(PYTHON) scripts/views_files.py grade-manifest $@ --grade $(GRADE_VIEWS_GRADE) \
	  --release $(GRADE_VIEWS_RELEASE) --sdc $(GRADE_VIEWS_SDCS) --shared-views $(GRADE_VIEWS_COMMON) \
	  --shared-manifest $(GRADE_VIEWS_SHARED)/manifest.txt --layout $(GRADE_VIEWS_LAYOUT) \
	  --generator scripts/views_files.py

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

GRADE_VIEWS_CHECK_WORK   = $(GRADE_VIEWS_WORK)/check
GRADE_VIEWS_CLOCK_TABLES = $(foreach mode,$(VIEWS_MODES),$(GRADE_VIEWS_CLOCK_REPORTS)/clock_$(mode).tsv)

grade-views-check: grade-views-sdc-check grade-views-timing-check

grade-views-bad: grade-views-sdc-bad grade-views-timing-bad

# Each file is read by the plain timer against the hand-off netlist, of
# which the final netlist is a copy. The manifest comes first, because it
# confirms that.
grade-views-sdc-check: $(GRADE_VIEWS_MANIFEST)
	for pair in $(VIEWS_PAIRS); do \
	  bash scripts/views_sdc_check.sh $(GRADE_VIEWS_DIR)/normanby_arb_$$pair.sdc $(GRADE_VIEWS_NETLIST) \
	    $(GRADE_VIEWS_CHECK_WORK)/sdc/$$pair $(VIEWS_LIBS_ss) || exit 1; \
	done

# Flat port slacks at the grade's periods, one session for each mode and
# corner
$(GRADE_VIEWS_CHECK_WORK)/flat/%.tsv: $(GRADE_VIEWS_DB) $(GRADE_VIEWS_SPEF) scripts/views_flat.tcl \
                                      $(GRADE_VIEWS_SOURCES)
	@mkdir -p $(@D)
	@echo "grade views flat: $*, log in $(@:.tsv=.log)"
	@VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_CONSTRAINTS=$(GRADE_VIEWS_CONSTRAINTS) VIEWS_DEF=$(GRADE_VIEWS_DEF) VIEWS_SPEF=$(GRADE_VIEWS_SPEF) \
	  VIEWS_LEFS="$(CLOCK_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" \
	  VIEWS_ROOT=$(CURDIR) VIEWS_TABLE=$@ \
	  openroad -no_splash -threads 1 -exit scripts/views_flat.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

# The same ports with the shared model in a wrapper, under the grade's
# constraints
$(GRADE_VIEWS_CHECK_WORK)/wrapper/%.v: $(GRADE_VIEWS_SHARED)/normanby_arb_%.lib scripts/views_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_check.py wrapper $< $@

$(GRADE_VIEWS_CHECK_WORK)/wrapper/%.tsv: $(GRADE_VIEWS_SHARED)/normanby_arb_%.lib \
                                         $(GRADE_VIEWS_CHECK_WORK)/wrapper/%.v \
                                         $(GRADE_VIEWS_CHECK_WORK)/flat/%.tsv scripts/views_wrapper.tcl \
                                         $(GRADE_VIEWS_SOURCES)
	@VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_CONSTRAINTS=$(GRADE_VIEWS_CONSTRAINTS) VIEWS_MODEL=$< \
	  VIEWS_NETLIST=$(GRADE_VIEWS_CHECK_WORK)/wrapper/$*.v \
	  VIEWS_DRIVER_LIB=$(VIEWS_DRIVER_LIB_$(word 2,$(subst _, ,$*))) \
	  VIEWS_FLAT=$(GRADE_VIEWS_CHECK_WORK)/flat/$*.tsv VIEWS_ROOT=$(CURDIR) VIEWS_TABLE=$@ \
	  sta -no_splash -threads 1 -exit scripts/views_wrapper.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

grade-views-timing-check: $(foreach pair,$(VIEWS_PAIRS),$(GRADE_VIEWS_CHECK_WORK)/flat/$(pair).tsv \
                            $(GRADE_VIEWS_CHECK_WORK)/wrapper/$(pair).tsv)
	$(PYTHON) scripts/views_check.py timing --flat $(GRADE_VIEWS_CHECK_WORK)/flat \
	  --wrapper $(GRADE_VIEWS_CHECK_WORK)/wrapper --clock-tables $(GRADE_VIEWS_CLOCK_TABLES) \
	  --summary $(GRADE_VIEWS_CHECK_WORK)/timing.txt

# ----------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------

# The functional SS constraints with case analysis on a pin that is not
# in the netlist must fail
GRADE_VIEWS_SDC_BAD = $(GRADE_VIEWS_CHECK_WORK)/sdc_bad

grade-views-sdc-bad: $(GRADE_VIEWS_DIR)/normanby_arb_func_ss.sdc
	mkdir -p $(GRADE_VIEWS_SDC_BAD)
	sed -f $(CHECKS_CASES)/views_sdc_bad/missing_pin.sed $< > $(GRADE_VIEWS_SDC_BAD)/normanby_arb_func_ss.sdc
	! cmp -s $< $(GRADE_VIEWS_SDC_BAD)/normanby_arb_func_ss.sdc
	$(EXPECT_MISS) $(GRADE_VIEWS_SDC_BAD)/result.txt 'reads with warnings or errors: FAIL' \
	  bash scripts/views_sdc_check.sh $(GRADE_VIEWS_SDC_BAD)/normanby_arb_func_ss.sdc \
	  $(GRADE_VIEWS_NETLIST) $(GRADE_VIEWS_SDC_BAD)/run $(VIEWS_LIBS_ss)

# The shared functional SS model with 100 ps and more added to each egress
# valid output's delay must fail the egress output setup at the grade
GRADE_VIEWS_TIMING_BAD = $(GRADE_VIEWS_CHECK_WORK)/timing_bad

grade-views-timing-bad: $(GRADE_VIEWS_SHARED)/normanby_arb_func_ss.lib \
                        $(foreach pair,$(VIEWS_PAIRS),$(GRADE_VIEWS_CHECK_WORK)/wrapper/$(pair).tsv)
	mkdir -p $(GRADE_VIEWS_TIMING_BAD)/wrapper
	sed -f $(CHECKS_CASES)/views_timing_bad/late_valid.sed $< > $(GRADE_VIEWS_TIMING_BAD)/normanby_arb_func_ss.lib
	! cmp -s $< $(GRADE_VIEWS_TIMING_BAD)/normanby_arb_func_ss.lib
	cp $(GRADE_VIEWS_CHECK_WORK)/wrapper/*.tsv $(GRADE_VIEWS_TIMING_BAD)/wrapper/
	$(PYTHON) scripts/views_check.py wrapper $(GRADE_VIEWS_TIMING_BAD)/normanby_arb_func_ss.lib \
	  $(GRADE_VIEWS_TIMING_BAD)/func_ss.v
	VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_CONSTRAINTS=$(GRADE_VIEWS_CONSTRAINTS) \
	  VIEWS_MODEL=$(GRADE_VIEWS_TIMING_BAD)/normanby_arb_func_ss.lib \
	  VIEWS_NETLIST=$(GRADE_VIEWS_TIMING_BAD)/func_ss.v VIEWS_DRIVER_LIB=$(VIEWS_DRIVER_LIB_ss) \
	  VIEWS_FLAT=$(GRADE_VIEWS_CHECK_WORK)/flat/func_ss.tsv VIEWS_ROOT=$(CURDIR) \
	  VIEWS_TABLE=$(GRADE_VIEWS_TIMING_BAD)/wrapper/func_ss.tsv \
	  sta -no_splash -threads 1 -exit scripts/views_wrapper.tcl > $(GRADE_VIEWS_TIMING_BAD)/wrapper.log 2>&1 \
	  || { tail -n 20 $(GRADE_VIEWS_TIMING_BAD)/wrapper.log; exit 1; }
	$(EXPECT_MISS) $(GRADE_VIEWS_TIMING_BAD)/result.txt '^func +ss +eg +out +setup .*FAIL' \
	  $(PYTHON) scripts/views_check.py timing --flat $(GRADE_VIEWS_CHECK_WORK)/flat \
	  --wrapper $(GRADE_VIEWS_TIMING_BAD)/wrapper --clock-tables $(GRADE_VIEWS_CLOCK_TABLES)
