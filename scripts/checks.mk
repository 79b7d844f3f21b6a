# ----------------------------------------------------------------------
# checks.mk: netlist and layout checks with their bad inputs
# ----------------------------------------------------------------------

CHECKS_WORK    := build/checks
CHECKS_RESULTS := build/flow/results/asap7/normanby_arb/base
CHECKS_CASES   := tests/cases
CHECKS_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef

# The final netlist and DEF replace the placed ones once the layout is routed
CHECK_NETLIST    ?= $(CHECKS_RESULTS)/3_place.v
CHECK_CHAINS     ?= $(CHECKS_RESULTS)/scan_chains.tsv
CHECK_SYNTH      ?= build/synth/normanby_arb.v
CHECK_PLACED_DEF ?= $(CHECKS_RESULTS)/3_place.def
CHECK_ROUTED_DEF ?= $(CHECKS_RESULTS)/6_final.def

UTILIZATION_TARGET    ?= 52
UTILIZATION_TOLERANCE ?= 2
SLVT_LIMIT            ?= 25

# A hung simulation fails after this many seconds
CHECK_TIME_LIMIT ?= 600

CHECK_LEFS = $(addprefix --lef $(CHECKS_LEF_DIR)/, \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef)

# Simulations run on two fixed cores, which bounds the simulator's build
# threads as well as its single simulation thread
CHECK_CPUS ?= 0,1

EXPECT_MISS = scripts/expect_miss.sh
SIM_ENV     = SIMULATE_TIME_LIMIT=$(CHECK_TIME_LIMIT) SIMULATE_BUILD_THREADS=2 taskset -c $(CHECK_CPUS)

.PHONY: checks checks-bad pulse-test pulse-test-bad xprop xprop-bad scan-shift scan-shift-bad \
        slvt-share slvt-share-bad utilization utilization-routed utilization-bad \
        pulse-test-sdf pulse-test-sdf-bad

checks: pulse-test xprop scan-shift slvt-share utilization

checks-bad: pulse-test-bad xprop-bad scan-shift-bad slvt-share-bad utilization-bad

# ----------------------------------------------------------------------
# Pulse test
# ----------------------------------------------------------------------

pulse-test:
	$(SIM_ENV) bash scripts/pulse_test.sh --work $(CHECKS_WORK)/pulse/rtl
	$(SIM_ENV) bash scripts/pulse_test.sh --netlist $(CHECK_SYNTH) --work $(CHECKS_WORK)/pulse/synth
	$(SIM_ENV) bash scripts/pulse_test.sh --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/pulse/layout

# The RTL copy lacks the test_trigger pin term, so a shift that leaves the
# trigger stages set opens the gates early. The netlist copy ties the
# clk_dfi gate enable high.
pulse-test-bad:
	$(SIM_ENV) $(EXPECT_MISS) $(CHECKS_WORK)/pulse_bad/trigger.txt 'pulsed before the trigger' \
	  bash scripts/pulse_test.sh --controller $(CHECKS_CASES)/pulse_test_bad/arb_clock_controller.sv \
	  --work $(CHECKS_WORK)/pulse_bad/trigger
	mkdir -p $(CHECKS_WORK)/pulse_bad
	sed -f $(CHECKS_CASES)/pulse_test_bad/gate_forced.sed $(CHECK_NETLIST) > $(CHECKS_WORK)/pulse_bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_WORK)/pulse_bad/netlist.v
	$(SIM_ENV) $(EXPECT_MISS) $(CHECKS_WORK)/pulse_bad/gate.txt 'clk_dfi .*pulsed' \
	  bash scripts/pulse_test.sh --netlist $(CHECKS_WORK)/pulse_bad/netlist.v \
	  --work $(CHECKS_WORK)/pulse_bad/gate

# ----------------------------------------------------------------------
# Pulse test with the layout's delays
# ----------------------------------------------------------------------

# The final database, parasitics and netlist come from the layout's results
# unless ATSPEED_RESULTS names a copy.
ATSPEED_WORK     := build/atspeed
ATSPEED_RESULTS  ?= $(FLOW_RESULTS)
ATSPEED_SDC      ?= constraints/capture.sdc
ATSPEED_SDF_DIR   = $(ATSPEED_WORK)/sdf
ATSPEED_SINKS     = $(ATSPEED_SDF_DIR)/sinks.tsv
ATSPEED_STAMP     = $(ATSPEED_SDF_DIR)/inputs.sha256
ATSPEED_INPUTS    = $(ATSPEED_RESULTS)/6_final.odb $(ATSPEED_RESULTS)/6_final.spef \
                    flow/scripts/write_sdf.tcl $(wildcard constraints/*.sdc)

# The kit's NLDM views of all three Vts at one corner, and the RAM's
# typical view
atspeed_libs = $(foreach vt,RVT LVT SLVT, \
                 $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
               $(ASAP7_LIB)/fakeregfile_32x46.lib

# The SDF is written again when the content of its inputs changes
$(ATSPEED_STAMP): FORCE
	mkdir -p $(@D)
	sha256sum $(ATSPEED_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Both SDF files, then the sink list, which marks the step as done
$(ATSPEED_SINKS): $(ATSPEED_STAMP)
	rm -f $@
	SDF_DB=$(ATSPEED_RESULTS)/6_final.odb SDF_SPEF=$(ATSPEED_RESULTS)/6_final.spef \
	  SDF_SDC=$(ATSPEED_SDC) SDF_ROOT=$(CURDIR) SDF_DIR=$(ATSPEED_SDF_DIR) SDF_SINKS=$@ \
	  SDF_SLOW_LIBS="$(strip $(call atspeed_libs,SS))" SDF_FAST_LIBS="$(strip $(call atspeed_libs,FF))" \
	  $(call WRITE_SDF,$(ATSPEED_SDF_DIR)/write_sdf.log) \
	  || { tail -n 20 $(ATSPEED_SDF_DIR)/write_sdf.log; exit 1; }
	test -s $@

# SS runs on the maximum values of its file and FF on the minimum ones
pulse-test-sdf: $(ATSPEED_SINKS)
	$(SIM_ENV) bash scripts/pulse_test.sh --netlist $(ATSPEED_RESULTS)/6_final.v \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse/slow
	$(SIM_ENV) bash scripts/pulse_test.sh --netlist $(ATSPEED_RESULTS)/6_final.v \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_fast.sdf --delays min --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse/fast

# The first bad SDF gives the clk_dfi PLL select flop a clock-to-output
# delay longer than the PLL low phase, so the switch cuts a high phase at
# each changeover. The second raises the clk_dfi gate's enable setup to
# 800 ps, which every enable change in a capture window violates.
pulse-test-sdf-bad: $(ATSPEED_SINKS)
	mkdir -p $(ATSPEED_WORK)/pulse_bad
	sed -f $(CHECKS_CASES)/pulse_test_bad/slow_pll_select.sed $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf \
	  > $(ATSPEED_WORK)/pulse_bad/select.sdf
	! cmp -s $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf $(ATSPEED_WORK)/pulse_bad/select.sdf
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_WORK)/pulse_bad/select.txt 'dfi_switch high phase of 0\.[0-4]' \
	  bash scripts/pulse_test.sh --netlist $(ATSPEED_RESULTS)/6_final.v \
	  --sdf $(ATSPEED_WORK)/pulse_bad/select.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse_bad/select
	sed -f $(CHECKS_CASES)/pulse_test_bad/gate_setup.sed $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf \
	  > $(ATSPEED_WORK)/pulse_bad/gate_setup.sdf
	! cmp -s $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf $(ATSPEED_WORK)/pulse_bad/gate_setup.sdf
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_WORK)/pulse_bad/gate_setup.txt \
	  'setup violation at .*u_clock_controller_dfi\.u_pulse_gate' \
	  bash scripts/pulse_test.sh --netlist $(ATSPEED_RESULTS)/6_final.v \
	  --sdf $(ATSPEED_WORK)/pulse_bad/gate_setup.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse_bad/gate_setup

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------

xprop:
	$(SIM_ENV) python3 scripts/xprop_test.py --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/xprop

xprop-bad:
	mkdir -p $(CHECKS_WORK)/xprop_bad
	sed -f $(CHECKS_CASES)/xprop_bad/open_reset.sed $(CHECK_NETLIST) > $(CHECKS_WORK)/xprop_bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_WORK)/xprop_bad/netlist.v
	$(SIM_ENV) $(EXPECT_MISS) $(CHECKS_WORK)/xprop_bad/result.txt '^xprop: ig0_ready unknown' \
	  python3 scripts/xprop_test.py --netlist $(CHECKS_WORK)/xprop_bad/netlist.v \
	  --work $(CHECKS_WORK)/xprop_bad/run

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

scan-shift:
	$(SIM_ENV) python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS_WORK)/scan_shift

scan-shift-bad:
	mkdir -p $(CHECKS_WORK)/scan_shift_bad
	sed -f $(CHECKS_CASES)/scan_shift_bad/cut_link.sed $(CHECK_NETLIST) > $(CHECKS_WORK)/scan_shift_bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_WORK)/scan_shift_bad/netlist.v
	$(SIM_ENV) $(EXPECT_MISS) $(CHECKS_WORK)/scan_shift_bad/result.txt '^scan shift: chain [0-9]+ FAILED' \
	  python3 scripts/scan_shift.py --netlist $(CHECKS_WORK)/scan_shift_bad/netlist.v \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_WORK)/scan_shift_bad/run

# ----------------------------------------------------------------------
# Cell mix and utilization
# ----------------------------------------------------------------------

slvt-share:
	python3 scripts/def_area.py slvt --def $(CHECK_PLACED_DEF) $(CHECK_LEFS) --slvt-limit $(SLVT_LIMIT)

slvt-share-bad:
	$(EXPECT_MISS) $(CHECKS_WORK)/slvt_share_bad.txt '^slvt share: .*FAIL' \
	  python3 scripts/def_area.py slvt --def $(CHECKS_CASES)/slvt_share_bad/layout.def $(CHECK_LEFS) \
	  --slvt-limit $(SLVT_LIMIT)

# The target holds for the placed layout. The routed one is reported,
# and its SLVT share is checked against the same limit.
utilization:
	python3 scripts/def_area.py utilization --def $(CHECK_PLACED_DEF) $(CHECK_LEFS) \
	  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

utilization-routed:
	python3 scripts/def_area.py utilization --def $(CHECK_ROUTED_DEF) $(CHECK_LEFS)
	python3 scripts/def_area.py slvt --def $(CHECK_ROUTED_DEF) $(CHECK_LEFS) --slvt-limit $(SLVT_LIMIT)

utilization-bad:
	$(EXPECT_MISS) $(CHECKS_WORK)/utilization_bad.txt '^utilization: .*FAIL' \
	  python3 scripts/def_area.py utilization --def $(CHECKS_CASES)/utilization_bad/layout.def \
	  $(CHECK_LEFS) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)
