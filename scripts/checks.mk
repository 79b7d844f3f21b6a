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

# A hung simulation fails after this many seconds. A pulse test with routed
# delays runs for half an hour alone (R41) and for 70 to 80 minutes beside
# a sign-off (R46), since every phase of the test_mode sweep is followed by
# a power-up reset and new traffic; at an hour it was cut off twice (R45).
CHECK_TIME_LIMIT   ?= 600
ATSPEED_TIME_LIMIT ?= 7200

CHECK_LEFS = $(addprefix --lef $(CHECKS_LEF_DIR)/, \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef)

# Simulations run on two fixed cores, which bounds the simulator's build
# threads as well as its single simulation thread
CHECK_CPUS ?= 0,1

EXPECT_MISS = scripts/expect_miss.sh
SIM_ENV     = SIMULATE_TIME_LIMIT=$(CHECK_TIME_LIMIT) SIMULATE_BUILD_THREADS=2 taskset -c $(CHECK_CPUS)
PULSE_TEST  = bash scripts/pulse_test.sh

.PHONY: checks checks-bad pulse-test pulse-test-bad xprop xprop-bad scan-shift scan-shift-bad \
        scan-capture scan-capture-bad slvt-share slvt-share-bad utilization utilization-routed \
        utilization-bad pulse-test-sdf pulse-test-sdf-slow pulse-test-sdf-fast pulse-test-sdf-bad

checks: pulse-test xprop scan-shift scan-capture slvt-share utilization

checks-bad: pulse-test-bad xprop-bad scan-shift-bad scan-capture-bad slvt-share-bad utilization-bad

# ----------------------------------------------------------------------
# Pulse test
# ----------------------------------------------------------------------

pulse-test:
	$(SIM_ENV) $(PULSE_TEST) --work $(CHECKS_WORK)/pulse/rtl
	$(SIM_ENV) $(PULSE_TEST) --netlist $(CHECK_SYNTH) --work $(CHECKS_WORK)/pulse/synth
	$(SIM_ENV) $(PULSE_TEST) --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/pulse/layout

# Each bad input must fail for its own reason:
#   trigger     RTL without the test_trigger pin term, so a shift that
#               leaves the trigger stages set opens the gates
#   gate        netlist with the clk_dfi gate enable tied high
#   no_sync     RTL whose gates take the raw test_mode, the gate of release
#               1.1. It shuts at the first edge and blocks edges at which the
#               ports are still high.
#   and_gate    RTL with an AND gate that cuts pulses
#   pclk_mux    netlist whose pclk mux passes pclk in test mode too
#   enable_cut  RTL whose port enables are cut by the raw test_mode, at any
#               phase of the clock
#   enable_late RTL whose port enables fall one edge after the second stage,
#               which the gate blocks
#   enable_lone RTL whose port enables a reset of their own domain alone sets
# Two runs cannot run and must end with exit 2: a netlist without the
# clk_dfi synchronizer flops, and a simulation cut off by its time limit.
PULSE_BAD       = $(CHECKS_WORK)/pulse_bad
PULSE_BAD_CASES = $(CHECKS_CASES)/pulse_test_bad

pulse-test-bad:
	mkdir -p $(PULSE_BAD)
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/trigger.txt 'pulsed before the trigger' \
	  $(PULSE_TEST) --patch $(PULSE_BAD_CASES)/trigger_term.patch --work $(PULSE_BAD)/trigger
	sed -f $(PULSE_BAD_CASES)/gate_forced.sed $(CHECK_NETLIST) > $(PULSE_BAD)/gate_forced.v
	! cmp -s $(CHECK_NETLIST) $(PULSE_BAD)/gate_forced.v
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/gate.txt 'clk_dfi .*pulsed' \
	  $(PULSE_TEST) --netlist $(PULSE_BAD)/gate_forced.v --work $(PULSE_BAD)/gate
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/no_sync.txt 'high at the edge at .* which the pulse gate did not pass' \
	  $(PULSE_TEST) --patch $(CHECKS_CASES)/eco_pulse_bad/gate_on_test_mode.patch --work $(PULSE_BAD)/no_sync
	grep -m 2 -E 'test_mode rose at .* 2 or 3 edges before it acts' $(PULSE_BAD)/no_sync/pulse.log
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/and_gate.txt 'gate output high phase of' \
	  $(PULSE_TEST) --patch $(PULSE_BAD_CASES)/and_gate.patch --work $(PULSE_BAD)/and_gate
	sed -f $(CHECKS_CASES)/eco_pulse_bad/pclk_mux_or.sed $(CHECK_SYNTH) > $(PULSE_BAD)/pclk_mux.v
	! cmp -s $(CHECK_SYNTH) $(PULSE_BAD)/pclk_mux.v
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/pclk_mux.txt 'pclk mux output (high|low) phase of' \
	  $(PULSE_TEST) --netlist $(PULSE_BAD)/pclk_mux.v --work $(PULSE_BAD)/pclk_mux
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/enable_cut.txt 'changed at .* after the last edge that the pulse gate passed' \
	  $(PULSE_TEST) --patch $(PULSE_BAD_CASES)/enable_cut.patch --work $(PULSE_BAD)/enable_cut
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/enable_late.txt 'high at the edge at .* which the pulse gate did not pass' \
	  $(PULSE_TEST) --patch $(PULSE_BAD_CASES)/enable_late.patch --work $(PULSE_BAD)/enable_late
	$(SIM_ENV) $(EXPECT_MISS) $(PULSE_BAD)/enable_lone.txt 'after a test mode and before the power-up reset' \
	  $(PULSE_TEST) --patch $(PULSE_BAD_CASES)/enable_lone.patch --work $(PULSE_BAD)/enable_lone
	sed -f $(PULSE_BAD_CASES)/sync_renamed.sed $(CHECK_SYNTH) > $(PULSE_BAD)/no_sync_flops.v
	! cmp -s $(CHECK_SYNTH) $(PULSE_BAD)/no_sync_flops.v
	$(SIM_ENV) $(PULSE_TEST) --netlist $(PULSE_BAD)/no_sync_flops.v --work $(PULSE_BAD)/no_sync_flops \
	  > $(PULSE_BAD)/no_sync_flops.txt 2>&1; test $$? -eq 2
	grep 'test_mode synchronizer of dfi missing' $(PULSE_BAD)/no_sync_flops.txt
	$(SIM_ENV) env SIMULATE_TIME_LIMIT=1 $(PULSE_TEST) --netlist $(CHECK_SYNTH) --work $(PULSE_BAD)/time_out \
	  > $(PULSE_BAD)/time_out.txt 2>&1; test $$? -eq 2
	grep 'simulation did not complete (exit 124)' $(PULSE_BAD)/time_out.txt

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
ATSPEED_NETLIST   = $(ATSPEED_RESULTS)/6_final.v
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

# SS runs on the maximum values of its file and FF on the minimum ones.
# Each simulation takes one thread, so the two corners may run side by
# side on the pinned cores.
pulse-test-sdf: pulse-test-sdf-slow pulse-test-sdf-fast

pulse-test-sdf-slow pulse-test-sdf-fast: CHECK_TIME_LIMIT = $(ATSPEED_TIME_LIMIT)

pulse-test-sdf-slow: $(ATSPEED_SINKS)
	$(SIM_ENV) $(PULSE_TEST) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse/slow

pulse-test-sdf-fast: $(ATSPEED_SINKS)
	$(SIM_ENV) $(PULSE_TEST) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_fast.sdf --delays min --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_WORK)/pulse/fast

# Each bad input runs at SS, in a simulation of its own, and must fail for
# its own reason:
#   select      SDF with a clk_dfi PLL select flop whose clock-to-output delay
#               is longer than the PLL low phase, so the switch cuts a high
#               phase at each changeover
#   gate_setup  SDF with the clk_dfi gate's enable setup raised to 800 ps,
#               which every enable change in a capture window violates
#   gate_raw    netlist whose gates take the raw test_mode, the gate of
#               release 1.1, with the routed delays. The sweep crosses the
#               gates' SE setup window.
#   slow_ready  SDF with the ig0_ready output driver 700 ps slow, so the port
#               changes later than its budget allows
# Release 1.2 also ran this test on the release 1.1 layout, which must fail
# at the gates' SE (eco-pulse-test-base-miss). That run is gone, because the
# main line builds no release 1.1 layout. gate_raw and the zero-delay no_sync
# case of pulse-test-bad stand in for it.
ATSPEED_BAD = $(ATSPEED_WORK)/pulse_bad
ATSPEED_BAD_RUNS = $(addprefix pulse-test-sdf-bad-,select gate-setup gate-raw slow-ready)

.PHONY: $(ATSPEED_BAD_RUNS)

pulse-test-sdf-bad: $(ATSPEED_BAD_RUNS)

$(ATSPEED_BAD_RUNS): CHECK_TIME_LIMIT = $(ATSPEED_TIME_LIMIT)

pulse-test-sdf-bad-select: $(ATSPEED_SINKS)
	mkdir -p $(ATSPEED_BAD)
	sed -f $(PULSE_BAD_CASES)/slow_pll_select.sed $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf \
	  > $(ATSPEED_BAD)/select.sdf
	! cmp -s $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf $(ATSPEED_BAD)/select.sdf
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_BAD)/select.txt 'dfi_switch high phase of 0\.[0-4]' \
	  $(PULSE_TEST) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_BAD)/select.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_BAD)/select

pulse-test-sdf-bad-gate-setup: $(ATSPEED_SINKS)
	mkdir -p $(ATSPEED_BAD)
	sed -f $(PULSE_BAD_CASES)/gate_setup.sed $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf \
	  > $(ATSPEED_BAD)/gate_setup.sdf
	! cmp -s $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf $(ATSPEED_BAD)/gate_setup.sdf
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_BAD)/gate_setup.txt \
	  'setup violation at .*u_clock_controller_dfi\.u_pulse_gate' \
	  $(PULSE_TEST) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_BAD)/gate_setup.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_BAD)/gate_setup

pulse-test-sdf-bad-gate-raw: $(ATSPEED_SINKS)
	mkdir -p $(ATSPEED_BAD)
	$(PYTHON) $(CHECKS_CASES)/eco_pulse_bad/gate_on_test_mode.py $(ATSPEED_NETLIST) $(ATSPEED_BAD)/gate_raw.v
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_BAD)/gate_raw.txt \
	  '(setup|hold) violation at .*u_clock_controller_(dfi|noc)\.u_pulse_gate\.u_icg' \
	  $(PULSE_TEST) --netlist $(ATSPEED_BAD)/gate_raw.v \
	  --sdf $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_BAD)/gate_raw

pulse-test-sdf-bad-slow-ready: $(ATSPEED_SINKS)
	mkdir -p $(ATSPEED_BAD)
	awk -f $(PULSE_BAD_CASES)/slow_ready.awk $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf \
	  $(ATSPEED_SDF_DIR)/normanby_arb_slow.sdf > $(ATSPEED_BAD)/slow_ready.sdf
	$(SIM_ENV) $(EXPECT_MISS) $(ATSPEED_BAD)/slow_ready.txt \
	  'ingress lanes changed at .* after the last edge that the pulse gate passed' \
	  $(PULSE_TEST) --netlist $(ATSPEED_NETLIST) \
	  --sdf $(ATSPEED_BAD)/slow_ready.sdf --delays max --sinks $(ATSPEED_SINKS) \
	  --work $(ATSPEED_BAD)/slow_ready

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------

# On the synthesized netlist and on the layout's
xprop:
	$(SIM_ENV) python3 scripts/xprop_test.py --netlist $(CHECK_SYNTH) --work $(CHECKS_WORK)/xprop/synth
	$(SIM_ENV) python3 scripts/xprop_test.py --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/xprop/layout

# rst_noc_n left open inside the block, and the clk_noc enable cut off from
# the clk_dfi reset, so that it never sees the overlap that clears it
XPROP_BAD = $(CHECKS_WORK)/xprop_bad

xprop-bad:
	mkdir -p $(XPROP_BAD)
	sed -f $(CHECKS_CASES)/xprop_bad/open_reset.sed $(CHECK_NETLIST) > $(XPROP_BAD)/netlist.v
	! cmp -s $(CHECK_NETLIST) $(XPROP_BAD)/netlist.v
	$(SIM_ENV) $(EXPECT_MISS) $(XPROP_BAD)/result.txt '^xprop: ig0_ready unknown' \
	  python3 scripts/xprop_test.py --netlist $(XPROP_BAD)/netlist.v --work $(XPROP_BAD)/run
	sed -f $(CHECKS_CASES)/xprop_bad/other_reset_cut.sed $(CHECK_NETLIST) > $(XPROP_BAD)/other_reset.v
	! cmp -s $(CHECK_NETLIST) $(XPROP_BAD)/other_reset.v
	$(SIM_ENV) $(EXPECT_MISS) $(XPROP_BAD)/other_reset.txt '^xprop: u_port_enable_noc\.enable unknown' \
	  python3 scripts/xprop_test.py --netlist $(XPROP_BAD)/other_reset.v --work $(XPROP_BAD)/other_reset

# ----------------------------------------------------------------------
# Scan shift and capture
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

# The synchronizer flops are ordinary chain flops. The check also names the
# flops that must stay off the chains and fails on any other.
scan-capture:
	$(SIM_ENV) python3 scripts/scan_capture.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS_WORK)/scan_capture

# The clk_dfi first stage with its D tied low, and a plain flop added off
# the chains
CAPTURE_BAD = $(CHECKS_WORK)/scan_capture_bad

scan-capture-bad:
	mkdir -p $(CAPTURE_BAD)
	sed -f $(CHECKS_CASES)/scan_shift_bad/stage_tied.sed $(CHECK_NETLIST) > $(CAPTURE_BAD)/stage_tied.v
	! cmp -s $(CHECK_NETLIST) $(CAPTURE_BAD)/stage_tied.v
	$(SIM_ENV) $(EXPECT_MISS) $(CAPTURE_BAD)/stage_tied.txt \
	  '^scan capture: FAILED: u_clock_controller_dfi\.u_test_mode_sync\.sync_stage1.* captured 0' \
	  python3 scripts/scan_capture.py --netlist $(CAPTURE_BAD)/stage_tied.v --chains $(CHECK_CHAINS) \
	  --work $(CAPTURE_BAD)/stage_tied
	sed -f $(CHECKS_CASES)/scan_shift_bad/stray_flop.sed $(CHECK_NETLIST) > $(CAPTURE_BAD)/stray_flop.v
	! cmp -s $(CHECK_NETLIST) $(CAPTURE_BAD)/stray_flop.v
	$(SIM_ENV) $(EXPECT_MISS) $(CAPTURE_BAD)/stray_flop.txt \
	  '^scan capture: FAILED: stray_hold .* is off the chains and not expected there' \
	  python3 scripts/scan_capture.py --netlist $(CAPTURE_BAD)/stray_flop.v --chains $(CHECK_CHAINS) \
	  --work $(CAPTURE_BAD)/stray_flop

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
