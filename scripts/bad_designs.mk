# ----------------------------------------------------------------------
# bad_designs.mk: planted faults that the testbench must catch
# ----------------------------------------------------------------------

# Each design is release 1.2's patched copy with one fault from tests/bad.
# The bench of that copy runs on it, and on release 1.2 as it is, with the
# runs named for the design at both clk_dfi periods. The check passes only
# when every run fails on the design and passes on release 1.2.
#
# BAD_SOURCE holds the rtl and tb folders of the copy. Another copy can be
# named with BAD_SOURCE_STAMP set to a file that stands for it.

BAD_WORK         ?= $(BUILD)/bad
BAD_SOURCE       ?= $(ECO_SRC)
BAD_SOURCE_STAMP ?= $(ECO_STAMP)
BAD_SEED         ?= 1

# Runs of each design
BAD_RUNS_leaking_gate        := stalls
BAD_RUNS_leaking_gate_dfi    := stalls
BAD_RUNS_leaking_gate_reopen := stalls
BAD_RUNS_stuck_blocked       := refresh,stalls
BAD_RUNS_double_take         := stalls
BAD_DESIGNS                  := leaking_gate leaking_gate_dfi leaking_gate_reopen stuck_blocked double_take

# The 7200 grade, then the 8000 grade with clk_noc above clk_dfi
BAD_PERIOD_7200 := +period_ns=1.111
BAD_PERIOD_8000 := +period_ns=1.000 +noc_period_ns=0.995

.PHONY: bad-designs

bad-designs: $(BAD_SOURCE_STAMP)
	bash tests/bad/bad_designs.sh --work $(BAD_WORK) --source $(BAD_SOURCE) --seed $(BAD_SEED) \
	  --period '$(BAD_PERIOD_7200)' --period '$(BAD_PERIOD_8000)' \
	  $(foreach design,$(BAD_DESIGNS),$(design)=$(BAD_RUNS_$(design)))

# ----------------------------------------------------------------------
# Grade registers skipped
# ----------------------------------------------------------------------

# At clk_dfi 1.000 ns the bench writes the 8000 grade's timing registers
# before any traffic. With +skip_grade_writes the model alone takes them,
# the design keeps its reset values, and the workload run must break a
# spacing or refresh bound, while the same run with the writes passes.
GRADE_WRITES_WORK := $(BUILD)/bad/grade_writes
GRADE_WRITES_RUN  := +test=workload +seed=1 +period_ns=1.000 +noc_period_ns=0.995

.PHONY: grade-writes-bad

grade-writes-bad: $(ECO_STAMP)
	bash tools/bench.sh build $(GRADE_WRITES_WORK) $(ECO_SRC)/rtl $(ECO_SRC)/tb
	bash tools/bench.sh run $(GRADE_WRITES_WORK) $(GRADE_WRITES_WORK)/written.log $(GRADE_WRITES_RUN)
	grep -q '^BENCH PASS$$' $(GRADE_WRITES_WORK)/written.log
	! grep -q '^BENCH FAIL' $(GRADE_WRITES_WORK)/written.log
	grep -q '^8000 grade registers at .* written$$' $(GRADE_WRITES_WORK)/written.log
	bash tools/bench.sh run $(GRADE_WRITES_WORK) $(GRADE_WRITES_WORK)/skipped.log $(GRADE_WRITES_RUN) +skip_grade_writes; true
	grep -q '^8000 grade registers at .* given to the model only$$' $(GRADE_WRITES_WORK)/skipped.log
	grep -q '^BENCH FAIL' $(GRADE_WRITES_WORK)/skipped.log
	grep -m 1 -E '^ERROR .* (t_rfcpb|t_rtw|t_wtr_s|t_wtr_l|t_sid):' $(GRADE_WRITES_WORK)/skipped.log
