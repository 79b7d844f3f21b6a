# ----------------------------------------------------------------------
# checks.mk: pulse and scan checks at the 8000 grade
# ----------------------------------------------------------------------

GRADE_CHECKS        := $(GRADE_WORK)/checks
GRADE_DFI_PERIOD_PS := 1000
GRADE_PERIOD         = --dfi-period-ps $(GRADE_DFI_PERIOD_PS)
GRADE_NETLIST        = $(FLOW_RESULTS)/6_final.v
GRADE_CHAINS         = $(FLOW_RESULTS)/scan_chains.tsv

.PHONY: grade-pulse-test grade-pulse-test-sdf grade-pulse-test-sdf-slow grade-pulse-test-sdf-fast \
        grade-scan-capture grade-pulse-test-bad grade-period-check grade-period-bad grade-final-checks

# ----------------------------------------------------------------------
# Zero-delay pulse test
# ----------------------------------------------------------------------

grade-pulse-test:
	$(SIM_ENV) $(PULSE_TEST) $(GRADE_PERIOD) --work $(GRADE_CHECKS)/pulse/rtl
	$(SIM_ENV) $(PULSE_TEST) $(GRADE_PERIOD) --netlist $(CHECK_SYNTH) --work $(GRADE_CHECKS)/pulse/synth
	$(SIM_ENV) $(PULSE_TEST) $(GRADE_PERIOD) --netlist $(GRADE_NETLIST) --work $(GRADE_CHECKS)/pulse/layout

# ----------------------------------------------------------------------
# Pulse test with the layout's delays
# ----------------------------------------------------------------------

# The SDF of the 7200 checks serves the grade as it is. It holds the cell
# and wire delays and the cells' timing check limits, and none of them
# depends on the clock period.
grade-pulse-test-sdf: grade-pulse-test-sdf-slow grade-pulse-test-sdf-fast

grade-pulse-test-sdf-slow grade-pulse-test-sdf-fast: CHECK_TIME_LIMIT = $(ATSPEED_TIME_LIMIT)

grade-pulse-test-sdf-slow: $(ATSPEED_SINKS)
	$(SIM_ENV) $(PULSE_TEST) $(GRADE_PERIOD) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(GRADE_CHECKS)/pulse_sdf/slow

grade-pulse-test-sdf-fast: $(ATSPEED_SINKS)
	$(SIM_ENV) $(PULSE_TEST) $(GRADE_PERIOD) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_fast.sdf --delays min --sinks $(ATSPEED_SINKS) \
	  --work $(GRADE_CHECKS)/pulse_sdf/fast

# ----------------------------------------------------------------------
# Scan shift and capture
# ----------------------------------------------------------------------

grade-scan-capture:
	$(SIM_ENV) python3 scripts/scan_shift.py --netlist $(GRADE_NETLIST) --chains $(GRADE_CHAINS) $(GRADE_PERIOD) \
	  --work $(GRADE_CHECKS)/scan_shift
	$(SIM_ENV) python3 scripts/scan_capture.py --netlist $(GRADE_NETLIST) --chains $(GRADE_CHAINS) $(GRADE_PERIOD) \
	  --work $(GRADE_CHECKS)/scan_capture

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# The RTL whose gates take the raw test_mode must fail at the grade's
# period as it does at 7200, on the handshakes at the edges that its gates
# block and on the edge counts of the sweep
grade-pulse-test-bad:
	$(SIM_ENV) $(EXPECT_MISS) $(GRADE_CHECKS)/pulse_bad/no_sync.txt 'high at the edge at .* which the pulse gate did not pass' \
	  $(PULSE_TEST) $(GRADE_PERIOD) --patch $(CHECKS_CASES)/eco_pulse_bad/gate_on_test_mode.patch \
	  --work $(GRADE_CHECKS)/pulse_bad/no_sync
	grep -m 2 -E 'test_mode rose at .* 2 or 3 edges before it acts' $(GRADE_CHECKS)/pulse_bad/no_sync/pulse.log

# ----------------------------------------------------------------------
# Period of every run
# ----------------------------------------------------------------------

GRADE_LOGS = $(addprefix $(GRADE_CHECKS)/, \
               pulse/rtl/pulse.log pulse/synth/pulse.log pulse/layout/pulse.log \
               pulse_sdf/slow/pulse.log pulse_sdf/fast/pulse.log \
               scan_shift/scan_shift.log scan_capture/scan_capture.log pulse_bad/no_sync/pulse.log)
GRADE_PERIOD_LOGS ?= $(GRADE_LOGS)

# Each simulation prints the clk_dfi period that it ran. A log with no such
# line, or with another period, fails.
grade-period-check:
	@period="clk_dfi period $$(awk 'BEGIN { printf "%.3f", $(GRADE_DFI_PERIOD_PS) / 1000 }') ns"; status=0; \
	for log in $(GRADE_PERIOD_LOGS); do \
	  used=$$(grep -ohE 'clk_dfi period [0-9.]+ ns' $$log 2> /dev/null | sort -u | paste -sd ' '); \
	  if [ "$$used" = "$$period" ]; then \
	    echo "grade period: $$log: $$used"; \
	  else \
	    echo "grade period: $$log: $${used:-no clk_dfi period}, $$period expected: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# A pulse test at the default period, 7200, must fail the check
GRADE_PERIOD_BAD = $(GRADE_CHECKS)/period_bad

grade-period-bad:
	mkdir -p $(GRADE_PERIOD_BAD)
	$(SIM_ENV) $(PULSE_TEST) --work $(GRADE_PERIOD_BAD)/rtl > $(GRADE_PERIOD_BAD)/rtl.txt 2>&1
	$(MAKE) --no-print-directory grade-period-check GRADE_PERIOD_LOGS=$(GRADE_PERIOD_BAD)/rtl/pulse.log \
	  > $(GRADE_PERIOD_BAD)/check.txt 2>&1; test $$? -eq 2
	grep 'rtl/pulse.log: clk_dfi period 1\.110 ns, .* expected: FAIL' $(GRADE_PERIOD_BAD)/check.txt

# ----------------------------------------------------------------------
# All checks of the grade
# ----------------------------------------------------------------------

# One simulation at a time on the pinned cores, but for the two corners
# with routed delays, which take one thread each
grade-final-checks:
	$(MAKE) -j1 grade-pulse-test grade-scan-capture grade-pulse-test-bad grade-period-bad
	$(MAKE) -j2 grade-pulse-test-sdf
	$(MAKE) grade-period-check
