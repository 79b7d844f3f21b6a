# ----------------------------------------------------------------------
# tools.mk: tool commands and the recipes that call them
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
POPPY        ?= poppy
EQCHECK      ?= eqcheck
export GATESYN EQCHECK

TOOL_THREADS ?= 4

# Empty keeps the RTL's default queue depth
QUEUE_DEPTH  ?=
export QUEUE_DEPTH

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/normanby_arb.v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_SOURCES := rtl/arb_pkg.sv $(filter-out rtl/arb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth synth-units

synth: $(SYNTH_NETLIST)

# Synthesis runs again when the content of its inputs changes, not their
# dates: the stamp is rewritten only when a hash differs.
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	mkdir -p $(SYNTH_DIR)
	sha256sum tools/synth.tcl $(wildcard constraints/*.sdc) $(SYNTH_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	SYNTH_SOURCES="$(SYNTH_SOURCES)" TMPDIR=/tmp \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	test -s $@
	grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log

# Cells by unit, from a second run that keeps the module borders
synth-units: tools/synth.tcl $(wildcard constraints/*.sdc) $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_SOURCES="$(SYNTH_SOURCES)" TMPDIR=/tmp \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR)/units $(TOOL_THREADS) units \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/units/synth.log; exit 1; }
	test -s $(SYNTH_DIR)/units/cells_by_unit.txt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The stock flow's Makefile, with the router in place of OpenROAD and the
# synthesized netlist in place of its own synthesis step.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
            OPENROAD_EXE=$(LAYPNR) \
            SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# ----------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------

# SDF of both corners from the final database, which OpenROAD cannot read.
# $(call WRITE_SDF,LOG) runs flow/scripts/write_sdf.tcl with the SDF_
# variables that the caller sets.
#
# Without -compute_unused_arcs the arcs that the timer leaves out are
# written as zero delays: the select inputs of each switch under the
# capture mode's case analysis, and the set and reset arcs of the select
# flops. The testbench shifts and changes mode through all of them.
WRITE_SDF = SDF_OPTIONS=-compute_unused_arcs \
            $(LAYPNR) -threads $(TOOL_THREADS) -exit flow/scripts/write_sdf.tcl > $(1) 2>&1

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQCHECK_DIR    := build/eqcheck
PLACED_NETLIST ?= build/flow/results/asap7/normanby_arb/base/3_place.v

.PHONY: equivalence equivalence-placed

equivalence: $(SYNTH_NETLIST)
	SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	  tools/eqcheck.sh synth $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQCHECK_DIR)/synth

# Scan is in this netlist, so the check holds scan_en low and drops scan_out.
equivalence-placed: $(PLACED_NETLIST)
	SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	  tools/eqcheck.sh scan $(PLACED_NETLIST) $(SYNTH_STAGES) $(EQCHECK_DIR)/placed
