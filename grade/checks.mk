# ----------------------------------------------------------------------
# checks.mk: pulse and scan checks at the 8000 grade
# ----------------------------------------------------------------------

GRADE_CHECKS        := $(GRADE_WORK)/checks
GRADE_DFI_PERIOD_PS := 1000
GRADE_PERIOD         = --dfi-period-ps $(GRADE_DFI_PERIOD_PS)

.PHONY: grade-pulse-test grade-pulse-test-sdf grade-scan-capture grade-pulse-test-bad \
        grade-period-check grade-period-bad grade-final-checks

# ----------------------------------------------------------------------
# Zero-delay pulse test
# ----------------------------------------------------------------------

grade-pulse-test: $(ECO_STAMP) eco-synth
	$(SIM_ENV) $(ECO_PULSE_TEST) $(GRADE_PERIOD) --work $(GRADE_CHECKS)/pulse/rtl
	$(SIM_ENV) $(ECO_PULSE_TEST) $(GRADE_PERIOD) --netlist $(ECO_SYNTH_NETLIST) \
	  --work $(GRADE_CHECKS)/pulse/synth
	$(SIM_ENV) $(ECO_PULSE_TEST) $(GRADE_PERIOD) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --work $(GRADE_CHECKS)/pulse/layout

# ----------------------------------------------------------------------
# Pulse test with the layout's delays
# ----------------------------------------------------------------------

# The release 1.2 SDF serves the grade as it is. It holds the cell and wire
# delays and the cells' timing check limits, and none of them depends on
# the clock period.
grade-pulse-test-sdf: CHECK_TIME_LIMIT = $(ECO_SDF_TIME_LIMIT)
grade-pulse-test-sdf: $(ECO_STAMP) $(ECO_SINKS)
	$(SIM_ENV) $(ECO_PULSE_TEST) $(GRADE_PERIOD) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --sdf $(ECO_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ECO_SINKS) \
	  --work $(GRADE_CHECKS)/pulse_sdf/slow
	$(SIM_ENV) $(ECO_PULSE_TEST) $(GRADE_PERIOD) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --sdf $(ECO_SDF_DIR)/normanby_arb_fast.sdf --delays min --sinks $(ECO_SINKS) \
	  --work $(GRADE_CHECKS)/pulse_sdf/fast

# ----------------------------------------------------------------------
# Scan shift and capture
# ----------------------------------------------------------------------

grade-scan-capture:
	$(SIM_ENV) python3 scripts/scan_shift.py --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) $(GRADE_PERIOD) \
	  --work $(GRADE_CHECKS)/scan_shift
	$(SIM_ENV) python3 scripts/scan_capture.py --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) \
	  --used-spares $(ECO_SPARES_USED) $(GRADE_PERIOD) --work $(GRADE_CHECKS)/scan_capture

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# The release 1.2 controller copy that gates on the raw test_mode must
# fail at the grade's period as it does at 7200. Here the replay of R06
# and R11 falls in a low phase of both clocks, so the messages that the
# test prints first are the missing synchronizer delay, and the cut
# pulses of the sweep are found in its log.
grade-pulse-test-bad: $(ECO_STAMP)
	$(SIM_ENV) $(EXPECT_MISS) $(GRADE_CHECKS)/pulse_bad/gate.txt 'test_mode rose at .* 2 or 3 edges before it acts' \
	  $(ECO_PULSE_TEST) $(GRADE_PERIOD) --controller $(ECO_PULSE_CASES)/arb_clock_controller.sv \
	  --work $(GRADE_CHECKS)/pulse_bad/gate
	grep -m 2 'gate output high phase of' $(GRADE_CHECKS)/pulse_bad/gate/pulse.log

# ----------------------------------------------------------------------
# Period of every run
# ----------------------------------------------------------------------

GRADE_LOGS = $(addprefix $(GRADE_CHECKS)/, \
               pulse/rtl/pulse.log pulse/synth/pulse.log pulse/layout/pulse.log \
               pulse_sdf/slow/pulse.log pulse_sdf/fast/pulse.log \
               scan_shift/scan_shift.log scan_capture/scan_capture.log pulse_bad/gate/pulse.log)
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

grade-period-bad: $(ECO_STAMP)
	mkdir -p $(GRADE_PERIOD_BAD)
	$(SIM_ENV) $(ECO_PULSE_TEST) --work $(GRADE_PERIOD_BAD)/rtl > $(GRADE_PERIOD_BAD)/rtl.txt 2>&1
	$(MAKE) --no-print-directory grade-period-check GRADE_PERIOD_LOGS=$(GRADE_PERIOD_BAD)/rtl/pulse.log \
	  > $(GRADE_PERIOD_BAD)/check.txt 2>&1; test $$? -eq 2
	grep 'rtl/pulse.log: clk_dfi period 1\.110 ns, .* expected: FAIL' $(GRADE_PERIOD_BAD)/check.txt

# ----------------------------------------------------------------------
# All checks of the grade
# ----------------------------------------------------------------------

# One simulation at a time on the pinned cores
grade-final-checks:
	$(ECO_SUBMAKE) -j1 grade-pulse-test grade-scan-capture grade-pulse-test-bad grade-period-bad
	$(ECO_SUBMAKE) -j1 grade-pulse-test-sdf
	$(ECO_SUBMAKE) grade-period-check
