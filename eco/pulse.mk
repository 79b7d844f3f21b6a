# ----------------------------------------------------------------------
# pulse.mk: pulse tests of release 1.2 on the patched copy
# ----------------------------------------------------------------------

ECO_PULSE_WORK   := $(ECO_WORK)/pulse
ECO_PULSE_TEST    = bash $(ECO_SRC)/scripts/pulse_test.sh
ECO_PULSE_SPARES := eco/spares_used.tsv
ECO_PULSE_CASES  := tests/cases/eco_pulse_bad
ECO_LAYOUT_V      = $(ECO_RESULTS)/6_final.v

.PHONY: eco-pulse-test eco-pulse-test-rtl eco-pulse-test-synth eco-pulse-test-layout \
        eco-pulse-test-sdf eco-pulse-test-base-miss eco-pulse-test-bad

# ----------------------------------------------------------------------
# Zero-delay pulse test
# ----------------------------------------------------------------------

eco-pulse-test: eco-pulse-test-rtl eco-pulse-test-synth eco-pulse-test-layout

eco-pulse-test-rtl: $(ECO_STAMP)
	$(SIM_ENV) $(ECO_PULSE_TEST) --work $(ECO_PULSE_WORK)/rtl

# The netlist's own name is set in a later include, so the phony target
# stands for it
eco-pulse-test-synth: eco-synth
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(ECO_SYNTH_NETLIST) --work $(ECO_PULSE_WORK)/synth

# The synchronizer flops of the layout are the spares in the list
eco-pulse-test-layout: $(ECO_STAMP)
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --work $(ECO_PULSE_WORK)/layout

# ----------------------------------------------------------------------
# Pulse test with the layout's delays
# ----------------------------------------------------------------------

ECO_ATSPEED     := $(ECO_WORK)/atspeed
ECO_SDF_DIR     := $(ECO_ATSPEED)/sdf
ECO_SINKS       := $(ECO_SDF_DIR)/sinks.tsv
ECO_SDF_STAMP   := $(ECO_SDF_DIR)/inputs.sha256
ECO_SDF_INPUTS   = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
                   flow/scripts/write_sdf.tcl $(wildcard constraints/*.sdc)

# The sweep of mode changes makes each run several times longer than the
# release 1.1 test, so a hung run is cut off later
ECO_SDF_TIME_LIMIT ?= 1200

$(ECO_SDF_STAMP): FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_SDF_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SINKS): $(ECO_SDF_STAMP)
	rm -f $@
	SDF_DB=$(ECO_RESULTS)/6_final.odb SDF_SPEF=$(ECO_RESULTS)/6_final.spef \
	  SDF_SDC=$(ATSPEED_SDC) SDF_ROOT=$(CURDIR) SDF_DIR=$(ECO_SDF_DIR) SDF_SINKS=$@ \
	  SDF_SLOW_LIBS="$(strip $(call atspeed_libs,SS))" SDF_FAST_LIBS="$(strip $(call atspeed_libs,FF))" \
	  $(call WRITE_SDF,$(ECO_SDF_DIR)/write_sdf.log) \
	  || { tail -n 20 $(ECO_SDF_DIR)/write_sdf.log; exit 1; }
	test -s $@

# SS runs on the maximum values of its file and FF on the minimum ones
eco-pulse-test-sdf: CHECK_TIME_LIMIT = $(ECO_SDF_TIME_LIMIT)
eco-pulse-test-sdf: $(ECO_STAMP) $(ECO_SINKS)
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --sdf $(ECO_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ECO_SINKS) \
	  --work $(ECO_ATSPEED)/pulse/slow
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(ECO_LAYOUT_V) --spares $(ECO_PULSE_SPARES) \
	  --sdf $(ECO_SDF_DIR)/normanby_arb_fast.sdf --delays min --sinks $(ECO_SINKS) \
	  --work $(ECO_ATSPEED)/pulse/fast

# ----------------------------------------------------------------------
# Release 1.1 under the patched test
# ----------------------------------------------------------------------

# The release 1.1 layout at SS must fail on the setup of a pulse gate's
# enable, which the test_mode sweep crosses. This is the record that the
# routed test flags the gate without the synchronizer.
eco-pulse-test-base-miss: CHECK_TIME_LIMIT = $(ECO_SDF_TIME_LIMIT)
eco-pulse-test-base-miss: $(ECO_STAMP) $(ATSPEED_SINKS)
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_ATSPEED)/base_miss/result.txt \
	  '(setup|hold) violation at .*u_clock_controller_(dfi|noc)\.u_pulse_gate\.u_icg' \
	  $(ECO_PULSE_TEST) --no-test-mode-sync --netlist $(ATSPEED_RESULTS)/6_final.v \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ECO_ATSPEED)/base_miss

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The controller copy gates with an AND on the raw test_mode, which cuts
# pulses and acts with no synchronizer delay. The netlist copy passes pclk
# through the mux in test mode, which merges it with scan_clk. In the
# release 1.1 layout the listed spares are still tied off, so test_mode
# never reaches the first stages that the list names. Three runs
# cannot run and must end with exit 2: a netlist without the synchronizer
# flops and no spare list, a spare list with a line that has lost a field,
# and a simulation cut off by its time limit.
eco-pulse-test-bad: $(ECO_STAMP) eco-synth $(SYNTH_NETLIST)
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_PULSE_WORK)/bad/gate.txt 'gate output high phase of' \
	  $(ECO_PULSE_TEST) --controller $(ECO_PULSE_CASES)/arb_clock_controller.sv \
	  --work $(ECO_PULSE_WORK)/bad/gate
	grep -m 2 -E 'test_mode rose at .* 2 or 3 edges before it acts' $(ECO_PULSE_WORK)/bad/gate/pulse.log
	mkdir -p $(ECO_PULSE_WORK)/bad
	sed -f $(ECO_PULSE_CASES)/pclk_mux_or.sed $(ECO_SYNTH_NETLIST) > $(ECO_PULSE_WORK)/bad/pclk_mux.v
	! cmp -s $(ECO_SYNTH_NETLIST) $(ECO_PULSE_WORK)/bad/pclk_mux.v
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_PULSE_WORK)/bad/pclk_mux.txt 'pclk mux output (high|low) phase of' \
	  $(ECO_PULSE_TEST) --netlist $(ECO_PULSE_WORK)/bad/pclk_mux.v --work $(ECO_PULSE_WORK)/bad/pclk
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_PULSE_WORK)/bad/spares_tied.txt 'test_mode did not reach the controller' \
	  $(ECO_PULSE_TEST) --netlist $(FLOW_RESULTS)/6_final.v --spares $(ECO_PULSE_SPARES) \
	  --work $(ECO_PULSE_WORK)/bad/spares_tied
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(SYNTH_NETLIST) --work $(ECO_PULSE_WORK)/bad/no_sync \
	  > $(ECO_PULSE_WORK)/bad/no_sync.txt 2>&1; test $$? -eq 2
	grep 'test_mode synchronizer of dfi missing' $(ECO_PULSE_WORK)/bad/no_sync.txt
	sed '/^spare_noc_01\t/s/\tnoc\t/\tnoc /' $(ECO_PULSE_SPARES) > $(ECO_PULSE_WORK)/bad/spares_unread.tsv
	! cmp -s $(ECO_PULSE_SPARES) $(ECO_PULSE_WORK)/bad/spares_unread.tsv
	$(SIM_ENV) $(ECO_PULSE_TEST) --netlist $(ECO_SYNTH_NETLIST) --spares $(ECO_PULSE_WORK)/bad/spares_unread.tsv \
	  --work $(ECO_PULSE_WORK)/bad/spares > $(ECO_PULSE_WORK)/bad/spares.txt 2>&1; test $$? -eq 2
	grep 'cannot read line [0-9]* of the spare list' $(ECO_PULSE_WORK)/bad/spares.txt
	$(SIM_ENV) env SIMULATE_TIME_LIMIT=1 $(ECO_PULSE_TEST) --netlist $(ECO_SYNTH_NETLIST) \
	  --work $(ECO_PULSE_WORK)/bad/time_out > $(ECO_PULSE_WORK)/bad/time_out.txt 2>&1; test $$? -eq 2
	grep 'simulation did not complete (exit 124)' $(ECO_PULSE_WORK)/bad/time_out.txt
