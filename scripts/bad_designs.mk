# ----------------------------------------------------------------------
# bad_designs.mk: planted faults that the testbench must catch
# ----------------------------------------------------------------------

# Each design is the RTL with one fault from tests/bad, in a scratch copy
# under BAD_WORK. The bench runs on it and on the design as it is, with the
# runs named for the design at both clk_dfi periods. The check passes only
# when every run fails on the design by the check named for it, and passes
# on the design as it is. The builds take the port takes probe, so the
# faults that only an internal take or a tree clock edge shows are caught
# on the RTL.

BAD_WORK   ?= $(BUILD)/bad
BAD_SOURCE ?= .
BAD_SEED   ?= 1

# Runs of each design, and the check that must catch it
BAD_RUNS_leaking_gate         := stalls
BAD_CHECK_leaking_gate        := clk_noc pulse gate passed edge .* outside the trigger
BAD_RUNS_leaking_gate_dfi     := stalls
BAD_CHECK_leaking_gate_dfi    := clk_dfi pulse gate passed edge .* outside the trigger
BAD_RUNS_leaking_gate_reopen  := stalls
BAD_CHECK_leaking_gate_reopen := clk_noc pulse gate passed edge .* before its reopening
BAD_RUNS_stuck_blocked        := refresh,stalls
BAD_CHECK_stuck_blocked       := request starved for|requests still outstanding
BAD_RUNS_double_take          := stalls
BAD_CHECK_double_take         := into its FIFO input at clk_noc edge .* after a port handshake of 0
BAD_RUNS_enable_late          := stalls
BAD_CHECK_enable_late         := valid is 1 .* edge 3 after test_mode rose
BAD_RUNS_raw_enable           := stalls
BAD_CHECK_raw_enable          := ready moved to 0 .* not on a rising edge
BAD_RUNS_lone_reset_enable    := stalls
BAD_CHECK_lone_reset_enable   := (ready|valid) is 1 .* after test_mode rose .* before the power-up reset
BAD_RUNS_ungated_transfer     := stalls
BAD_CHECK_ungated_transfer    := transferred 1 at clk_dfi edge .*_valid 0 and
BAD_RUNS_enable_at_fall       := stalls
BAD_CHECK_enable_at_fall      := (ready|valid) is 1 .* after test_mode rose .* before the power-up reset
BAD_DESIGNS := leaking_gate leaking_gate_dfi leaking_gate_reopen stuck_blocked double_take \
               enable_late raw_enable lone_reset_enable ungated_transfer enable_at_fall

# The 7200 grade, then the 8000 grade with clk_noc above clk_dfi
BAD_PERIOD_7200 := +period_ns=1.111
BAD_PERIOD_8000 := +period_ns=1.000 +noc_period_ns=0.995

.PHONY: bad-designs

bad-designs:
	bash tests/bad/bad_designs.sh --work $(BAD_WORK) --source $(BAD_SOURCE) --seed $(BAD_SEED) \
	  --period '$(BAD_PERIOD_7200)' --period '$(BAD_PERIOD_8000)' \
	  $(foreach design,$(BAD_DESIGNS),--expect '$(design)=$(BAD_CHECK_$(design))') \
	  $(foreach design,$(BAD_DESIGNS),$(design)=$(BAD_RUNS_$(design)))

# ----------------------------------------------------------------------
# Grade registers skipped
# ----------------------------------------------------------------------

# At clk_dfi 1.000 ns the bench writes the 8000 grade's timing registers
# before any traffic. With +skip_grade_writes the model alone takes them,
# the design keeps its reset values, and the workload run must break a
# spacing or refresh bound, while the same run with the writes passes.
GRADE_WRITES_WORK := $(BAD_WORK)/grade_writes
GRADE_WRITES_RUN  := +test=workload +seed=1 +period_ns=1.000 +noc_period_ns=0.995

.PHONY: grade-writes-bad

grade-writes-bad:
	bash tools/bench.sh build $(GRADE_WRITES_WORK) rtl tb
	bash tools/bench.sh run $(GRADE_WRITES_WORK) $(GRADE_WRITES_WORK)/written.log $(GRADE_WRITES_RUN)
	grep -q '^BENCH PASS$$' $(GRADE_WRITES_WORK)/written.log
	! grep -q '^BENCH FAIL' $(GRADE_WRITES_WORK)/written.log
	grep -q '^8000 grade registers at .* written$$' $(GRADE_WRITES_WORK)/written.log
	bash tools/bench.sh run $(GRADE_WRITES_WORK) $(GRADE_WRITES_WORK)/skipped.log $(GRADE_WRITES_RUN) +skip_grade_writes; true
	grep -q '^8000 grade registers at .* given to the model only$$' $(GRADE_WRITES_WORK)/skipped.log
	grep -q '^BENCH FAIL' $(GRADE_WRITES_WORK)/skipped.log
	grep -m 1 -E '^ERROR .* (t_rfcpb|t_rtw|t_wtr_s|t_wtr_l|t_sid):' $(GRADE_WRITES_WORK)/skipped.log
