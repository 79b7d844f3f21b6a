# ----------------------------------------------------------------------
# grade.mk: the 8000 grade of the release 1.4 layout
# ----------------------------------------------------------------------

GRADE         := 8000
GRADE_WORK    := build/grade
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_CFG     := signoff/$(DESIGN)_$(GRADE).toml

.PHONY: grade-sdc grade-sdc-check grade-sdc-bad grade-timing grade-timing-bad grade-function \
        grade-checks

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The grade's mode files are written from the 7200 ones. The check writes
# them again and fails if the committed copy differs, or if a line other
# than a period, a bound, a source path or the banner changed.
grade-sdc:
	$(PYTHON) scripts/grade_sdc.py write --grade $(GRADE)

grade-sdc-check:
	$(PYTHON) scripts/grade_sdc.py check --grade $(GRADE) --report $(GRADE_WORK)/sdc_changes.tsv

# A 7200 source with a period literal in an input delay must stop the
# generator, and a committed grade file with one bound left at 1111 must
# fail the comparison
GRADE_SDC_BAD = $(GRADE_WORK)/sdc_bad

grade-sdc-bad:
	rm -rf $(GRADE_SDC_BAD) && mkdir -p $(GRADE_SDC_BAD)/literal $(GRADE_SDC_BAD)/stale/$(GRADE)
	cp constraints/*.sdc $(GRADE_SDC_BAD)/literal/
	sed -i 's/^set_input_delay 0 -clock clk_dfi \[get_ports rst_dfi_n\]/set_input_delay 1111 -clock clk_dfi [get_ports rst_dfi_n]/' \
	  $(GRADE_SDC_BAD)/literal/async.sdc
	! cmp -s constraints/async.sdc $(GRADE_SDC_BAD)/literal/async.sdc
	$(EXPECT_MISS) $(GRADE_SDC_BAD)/literal.txt 'period literal outside a clock or a bound.*FAIL' \
	  $(PYTHON) scripts/grade_sdc.py check --grade $(GRADE) --source $(GRADE_SDC_BAD)/literal \
	  --out $(GRADE_SDC_DIR)
	cp constraints/*.sdc $(GRADE_SDC_BAD)/stale/
	cp $(GRADE_SDC_DIR)/*.sdc $(GRADE_SDC_BAD)/stale/$(GRADE)/
	sed -i '0,/^set_max_delay 1000 /s//set_max_delay 1111 /' $(GRADE_SDC_BAD)/stale/$(GRADE)/func.sdc
	! cmp -s $(GRADE_SDC_DIR)/func.sdc $(GRADE_SDC_BAD)/stale/$(GRADE)/func.sdc
	$(EXPECT_MISS) $(GRADE_SDC_BAD)/stale.txt 'differs from the source for func.sdc: FAIL' \
	  $(PYTHON) scripts/grade_sdc.py check --grade $(GRADE) --source $(GRADE_SDC_BAD)/stale

# ----------------------------------------------------------------------
# Timing of the released layout at both grades
# ----------------------------------------------------------------------

# The final layout, timed with the 7200 and the grade's
# constraints in func, shift and capture at SS, TT and FF, one session a
# mode, corner and grade. The clock gate copies of the clock report keep
# the gated trees clocked.
GRADE_TIMING       = $(GRADE_WORK)/timing
GRADE_TIMING_MODES = func shift capture
GRADE_CORNERS      = SS TT FF
GRADE_TIMING_RUNS  = $(foreach grade,7200 $(GRADE),$(foreach mode,$(GRADE_TIMING_MODES), \
                       $(foreach corner,$(GRADE_CORNERS),$(GRADE_TIMING)/$(grade)/$(mode)_$(corner).tsv)))

GRADE_TIMING_INPUTS = $(FLOW_RESULTS)/6_final.spef scripts/grade_timing.tcl $(wildcard constraints/*.sdc) \
                      $(foreach vt,RVT LVT SLVT,$(CLOCK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
                      $(filter %.lib,$(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS))

# $(call grade_timing_run,CONSTRAINTS FOLDER), for the target MODE_CORNER.tsv
define grade_timing_run
	@mkdir -p $(@D)
	@test -s $(FLOW_RESULTS)/6_final.def
	@set -- $(subst _, ,$(basename $(notdir $@))); \
	  GT_MODE=$$1 GT_CORNER=$$2 GT_SDC=$(1)/$$1.sdc GT_ROOT=$(CURDIR) \
	  GT_DEF=$(FLOW_RESULTS)/6_final.def GT_LEFS="$(CLOCK_LEFS)" GT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  GT_TABLE=$@ GT_LIBS="$(call clock_libs,$$2)" \
	  openroad -no_splash -threads 1 -exit scripts/grade_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }
endef

$(GRADE_TIMING)/7200/%.tsv: $(GRADE_TIMING_INPUTS)
	$(call grade_timing_run,constraints)

$(GRADE_TIMING)/$(GRADE)/%.tsv: $(GRADE_TIMING_INPUTS) $(wildcard $(GRADE_SDC_DIR)/*.sdc)
	$(call grade_timing_run,$(GRADE_SDC_DIR))

grade-timing: $(GRADE_TIMING_RUNS)
	$(PYTHON) scripts/grade_timing.py --runs $(GRADE_TIMING) --grade $(GRADE) \
	  --summary $(GRADE_TIMING)/summary.txt

# A copy of the tables with the grade's worst clk_dfi setup at SS in func
# turned negative must fail
GRADE_TIMING_BAD = $(GRADE_WORK)/timing_bad

grade-timing-bad: $(GRADE_TIMING_RUNS)
	rm -rf $(GRADE_TIMING_BAD) && mkdir -p $(GRADE_TIMING_BAD)
	cp -r $(GRADE_TIMING)/7200 $(GRADE_TIMING)/$(GRADE) $(GRADE_TIMING_BAD)/
	sed -i 's/^\(clock:clk_dfi>clk_dfi\tsetup\t\)[0-9.]*/\1-4.00/' $(GRADE_TIMING_BAD)/$(GRADE)/func_SS.tsv
	! cmp -s $(GRADE_TIMING)/$(GRADE)/func_SS.tsv $(GRADE_TIMING_BAD)/$(GRADE)/func_SS.tsv
	$(EXPECT_MISS) $(GRADE_TIMING_BAD)/result.txt 'func +SS +clock:clk_dfi>clk_dfi +setup .*MISS' \
	  $(PYTHON) scripts/grade_timing.py --runs $(GRADE_TIMING_BAD) --grade $(GRADE)

# ----------------------------------------------------------------------
# Function at the grade
# ----------------------------------------------------------------------

grade-function:
	signoff run $(GRADE_CFG) --only lock,design,bench --out $(BUILD)/signoff/grade_function

# ----------------------------------------------------------------------
# Own checks of the grade
# ----------------------------------------------------------------------

# After the layout and its checks: the constraints, the timing by class
# at both grades, the pulse tests and scan capture at 1.000 ns, and the
# grade's views written again beside the committed ones
GRADE_REBUILT_VIEWS = $(GRADE_WORK)/views/rebuilt

grade-checks: $(FINAL_DEF)
	$(MAKE) grade-sdc-check grade-sdc-bad
	$(MAKE) -j3 grade-timing
	$(MAKE) grade-timing-bad
	$(MAKE) grade-final-checks
	$(MAKE) -j4 grade-views GRADE_VIEWS_DIR=$(GRADE_REBUILT_VIEWS)
	$(MAKE) grade-views-check GRADE_VIEWS_DIR=$(GRADE_REBUILT_VIEWS)
