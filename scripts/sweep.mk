# ----------------------------------------------------------------------
# sweep.mk: seed sweep of the testbench and its bad inputs
# ----------------------------------------------------------------------

SWEEP_WORK          := build/sweep
SWEEP_JOBS          ?= 12
SWEEP_SEEDS         ?= 32
SWEEP_CI_SEEDS      ?= 4
SWEEP_NETLIST_SEEDS ?= 12

SWEEP          = $(PYTHON) scripts/seed_sweep.py
SWEEP_DESIGNS  = --design release_1.4=design.json
SWEEP_NETLISTS = --netlist release_1.4=$(FLOW_RESULTS)/6_final.v

# $(call sweep_summary,FOLDER) checks FOLDER's run table against its plan.
# A failure read to a cause that stays open is a row of tb/sweep_misses.
SWEEP_MISSES  = tb/sweep_misses
sweep_summary = $(SWEEP) summarize --plan $(1)/plan.tsv --runs $(1)/runs.tsv --misses $(SWEEP_MISSES) \
  --report $(1)/summary.txt

.PHONY: seed-sweep seed-sweep-ci seed-sweep-bad

# ----------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------

# Every clock pair, on the RTL and the final netlist. The netlist is read as
# it stands, so this target never starts the layout.
seed-sweep:
	$(SWEEP) run $(SWEEP_DESIGNS) $(SWEEP_NETLISTS) --seeds $(SWEEP_SEEDS) \
	  --netlist-seeds $(SWEEP_NETLIST_SEEDS) --jobs $(SWEEP_JOBS) --out $(SWEEP_WORK)/full
	$(call sweep_summary,$(SWEEP_WORK)/full)

seed-sweep-ci:
	$(SWEEP) run $(SWEEP_DESIGNS) --seeds $(SWEEP_CI_SEEDS) --jobs $(SWEEP_JOBS) --out $(SWEEP_WORK)/ci
	$(call sweep_summary,$(SWEEP_WORK)/ci)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The summary of a doctored table must fail on each fault, and pass on
# the same table without one
SWEEP_BAD = $(SWEEP_WORK)/bad
sweep_bad = $(SWEEP) summarize --plan $(SWEEP_BAD)/plan.tsv --runs $(SWEEP_BAD)/$(1).tsv

seed-sweep-bad:
	$(SWEEP) doctor --out $(SWEEP_BAD)
	$(SWEEP) summarize --plan $(SWEEP_BAD)/plan.tsv --runs $(SWEEP_BAD)/good.tsv > $(SWEEP_BAD)/good.txt
	$(EXPECT_MISS) $(SWEEP_BAD)/failing.txt 'runs did not pass \(1 FAIL\)' \
	  $(call sweep_bad,failing)
	$(EXPECT_MISS) $(SWEEP_BAD)/pair.txt 'no stalls run of .* with pulse pair 2,1' \
	  $(call sweep_bad,pair)
	$(EXPECT_MISS) $(SWEEP_BAD)/timeout.txt 'runs did not pass \(1 TIMEOUT\)' \
	  $(call sweep_bad,timeout)
	$(EXPECT_MISS) $(SWEEP_BAD)/unparsed.txt '1 rows cannot be read' \
	  $(call sweep_bad,unparsed)
	$(EXPECT_MISS) $(SWEEP_BAD)/clock.txt 'runs without the asked clocks.*clk_noc ran at 1.000 ns' \
	  $(call sweep_bad,clock)
	$(EXPECT_MISS) $(SWEEP_BAD)/missing.txt '1 planned runs are missing' \
	  $(call sweep_bad,missing)
	$(call sweep_bad,listed) --misses $(SWEEP_BAD)/misses.tsv > $(SWEEP_BAD)/listed.txt
	grep -q 'line 1: 1 runs' $(SWEEP_BAD)/listed.txt
	$(EXPECT_MISS) $(SWEEP_BAD)/unlisted.txt 'runs did not pass \(1 FAIL\)' \
	  $(call sweep_bad,unlisted) --misses $(SWEEP_BAD)/misses.tsv

# ----------------------------------------------------------------------
# Mutant 3 of the sign-off's draw
# ----------------------------------------------------------------------

# The full-queue run at both grades, fault-free and with bit 4 of PC 7's
# count of reads waiting held at 0, over seeds, clock pairs and register
# values. The directed case of review row SG-5 must catch the bit in every
# run. Outside make signoff: it judges the testbench, not the design.
MUTANT_PROBE         = $(PYTHON) scripts/mutant_probe.py
MUTANT_PROBE_WORK    = build/mutant_probe
MUTANT_PROBE_JOBS    ?= 8
MUTANT_PROBE_THREADS ?= 3

.PHONY: mutant-probe mutant-probe-bad

mutant-probe:
	$(MUTANT_PROBE) run --design design.json --out $(MUTANT_PROBE_WORK) --seeds 16 \
	  --jobs $(MUTANT_PROBE_JOBS) --threads $(MUTANT_PROBE_THREADS)
	$(MUTANT_PROBE) summarize --runs $(MUTANT_PROBE_WORK)/runs.tsv > $(MUTANT_PROBE_WORK)/summary.txt \
	  || { cat $(MUTANT_PROBE_WORK)/summary.txt; exit 1; }
	cat $(MUTANT_PROBE_WORK)/summary.txt

# A table with one verdict turned must break the rule, and one without a
# fill count must fail
mutant-probe-bad:
	rm -rf $(MUTANT_PROBE_WORK)/bad && mkdir -p $(MUTANT_PROBE_WORK)/bad
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$8 = ($$8 == "PASS") ? "FAIL" : "PASS" } { print }' \
	  $(MUTANT_PROBE_WORK)/runs.tsv > $(MUTANT_PROBE_WORK)/bad/turned.tsv
	$(EXPECT_MISS) $(MUTANT_PROBE_WORK)/bad/turned.txt 'stuck bit (caught|not caught).*' \
	  $(MUTANT_PROBE) summarize --runs $(MUTANT_PROBE_WORK)/bad/turned.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 3 { $$7 = "-" } { print }' \
	  $(MUTANT_PROBE_WORK)/runs.tsv > $(MUTANT_PROBE_WORK)/bad/unread.tsv
	$(EXPECT_MISS) $(MUTANT_PROBE_WORK)/bad/unread.txt 'no fill count for PC 7' \
	  $(MUTANT_PROBE) summarize --runs $(MUTANT_PROBE_WORK)/bad/unread.tsv
