# ----------------------------------------------------------------------
# Makefile: broken-RTL cases for the testbench's directed checks
# ----------------------------------------------------------------------

# Each case patches a copy of the RTL with a fault that one directed check
# exists for, builds the testbench on it and runs that check's run. The case
# passes only when the run ends in BENCH FAIL and names the expected rule.

SHELL     := /bin/bash
ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/bench-cases
VERILATOR ?= verilator
JOBS      ?= 4
FLOW_HOME ?= /opt/orfs/flow

CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_*.v \
                          $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_*.v $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_*.v)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
TB_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["bench"]["files"]))')

# ----------------------------------------------------------------------
# Cases: run and the message that must appear
# ----------------------------------------------------------------------

CASES := spacing_last_transfer picks_before_snapshot burst_full_after_reset \
         flush_keeps_write_pointer refresh_blocked_bank starved_batch_dropped \
         read_starved_early waiting_count_bit sid_timer_wraps capture_gate_open \
         sid_count_new_read noc_switch_never_scan due_count_cleared flush_one_cycle \
         starved_write_yields flush_extra_rounds fifo_pointer_faults sid_spacing_early \
         egress_buffer_faults queue_pick_faults refresh_issue_faults spacing_timers_reset

RUN_spacing_last_transfer         := +test=latency
EXPECT_spacing_last_transfer      := t_wtr_l
RUN_picks_before_snapshot         := +test=resets +seed=1 +max_errors=100000
EXPECT_picks_before_snapshot      := not spaced by their timers
RUN_burst_full_after_reset        := +test=resets +seed=1 +max_errors=100000
EXPECT_burst_full_after_reset     := out of age order
RUN_flush_keeps_write_pointer     := +test=resets +seed=1
EXPECT_flush_keeps_write_pointer  := already left|never accepted
RUN_refresh_blocked_bank          := +test=refresh
EXPECT_refresh_blocked_bank       := again [0-9]* cycles after its last refresh
RUN_starved_batch_dropped         := +test=starvation
EXPECT_starved_batch_dropped      := after a long stall, below
RUN_read_starved_early            := +test=starvation
EXPECT_read_starved_early         := before starvation at
RUN_waiting_count_bit             := +test=fullqueue
EXPECT_waiting_count_bit          := lone write after one fill of its queue with 16 reads|no transfer within
RUN_sid_timer_wraps               := +test=latency
EXPECT_sid_timer_wraps            := every spacing timer saturated|no transfer within
RUN_capture_gate_open             := +test=stalls
EXPECT_capture_gate_open          := desc moved at clk_dfi edge .* with the pulse gate shut
RUN_sid_count_new_read            := +test=starvation
EXPECT_sid_count_new_read         := read of stack ID 1 left in place
RUN_noc_switch_never_scan         := +test=stalls
EXPECT_noc_switch_never_scan      := the clk_noc tree clock|pulse gate passed edge
RUN_due_count_cleared             := +test=refresh
EXPECT_due_count_cleared          := but it had been due
RUN_flush_one_cycle               := +test=resets +seed=1
EXPECT_flush_one_cycle            := already left|never accepted
RUN_starved_write_yields          := +test=starvation
EXPECT_starved_write_yields       := read behind a starved write left
RUN_flush_extra_rounds            := +test=resets +seed=1
EXPECT_flush_extra_rounds         := did not rise within [0-9]* clk_noc edges
RUN_fifo_pointer_faults           := +test=resets +seed=1 +max_errors=100000
EXPECT_fifo_pointer_faults        := u_read\.pointers_clear_in_flush
RUN_sid_spacing_early             := +test=resets +seed=1 +max_errors=100000
EXPECT_sid_spacing_early          := below t_sid
RUN_egress_buffer_faults          := +test=stalls +max_errors=100000
EXPECT_egress_buffer_faults       := u_egress\.store_behind_head
RUN_queue_pick_faults             := +test=resets +seed=1 +max_errors=100000
EXPECT_queue_pick_faults          := u_queue\.one_pick
RUN_refresh_issue_faults          := +test=refresh +max_errors=100000
EXPECT_refresh_issue_faults       := u_refresh\.transfer_after_issue
RUN_spacing_timers_reset          := +test=resets +seed=1
EXPECT_spacing_timers_reset       := record across a clk_dfi reset: read to bank [0-9]* left [0-9]* cycles after the write

# Listed misses: cases that the bench is known not to catch, run and
# reported all the same. noc_switch_never_scan keeps the clk_noc switch on
# the PLL clock in shift mode. From release 1.4 the port enables are low in
# every test mode and the power-up reset that must follow clears all that a
# shift leaves, and scan_clk stays stopped in the bench, so the switch shows
# neither at the ports nor as a tree clock edge. The scan shift check on
# the netlist exercises the switch. A listed case that is caught fails, so
# that its row goes.
MISSES := noc_switch_never_scan

# No case holds long_reset of the FIFO read side high. That lets a flush
# start while the acknowledgement of the previous flush is still seen, in
# the few cycles after it ends. The write side has then been in reset since
# that flush and cannot have reopened, because its request round takes
# longer, so the FIFO is empty with both pointers at zero. The extra flush
# loses nothing and only delays igL_ready. The fault stays within the bound
# of the Interface Specification, section 6.3, because a second flush that
# starts once the acknowledgement has been seen low takes as long. In the
# resets runs (seeds 1 and 2) igL_ready rose at most 19 clk_noc edges after
# both resets, with the fault and without it.

.PHONY: cases $(CASES)

cases: $(CASES)

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# The kit has simulation models for RVT cells only. The SLVT clock cells
# share their function, so the copies of the RTL take the RVT names.
$(CASES): %:
	test -n "$(CELL_MODELS)"
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	cp -r $(ROOT)/rtl $(BUILD)/$@/rtl
	patch -d $(BUILD)/$@ -p1 --forward < cases/$@.patch
	sed -i 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' $(BUILD)/$@/rtl/*.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -j $(JOBS) --top-module normanby_arb_tb \
	  --Mdir $(BUILD)/$@/obj -o bench -CFLAGS -O1 \
	  $(CELL_MODELS) $(ROOT)/models/fakeregfile_32x46.sv \
	  $(patsubst rtl/%,$(BUILD)/$@/rtl/%,$(RTL_FILES)) $(addprefix $(ROOT)/,$(TB_FILES)) \
	  > $(BUILD)/$@/build.log 2>&1 || { tail -n 20 $(BUILD)/$@/build.log; exit 1; }
	cd $(ROOT) && timeout 300 $(BUILD)/$@/obj/bench +verilator+error+limit+100000 $(RUN_$@) +period_ns=1.111 > $(BUILD)/$@/run.log 2>&1; \
	  status=$$?; [ $$status -le 1 ] || { echo "$@: run ended with status $$status"; exit 1; }
	@last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/$@/run.log | tail -n 1); \
	  listed=$(if $(filter $@,$(MISSES)),yes,no); \
	  if [[ "$$last" != "BENCH FAIL"* && $$listed == yes ]]; then echo "$@: listed miss, not caught ($${last:-no verdict})"; exit 0; fi; \
	  if [[ $$listed == yes ]]; then echo "$@: listed miss caught, remove it from MISSES"; exit 1; fi; \
	  if [[ "$$last" != "BENCH FAIL"* ]]; then echo "$@: not caught ($${last:-no verdict})"; exit 1; fi; \
	  if ! grep -Eq '$(EXPECT_$@)' $(BUILD)/$@/run.log; then echo "$@: failed without naming '$(EXPECT_$@)'"; exit 1; fi; \
	  echo "$@: caught, $$(grep -Em1 '$(EXPECT_$@)' $(BUILD)/$@/run.log | cut -c1-160)"
