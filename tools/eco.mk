# ----------------------------------------------------------------------
# eco.mk: tool recipes of release 1.2 on the patched copy
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The same script and constraints as release 1.1, on the patched sources.
# This netlist is the reference of the equivalence checks of the change.
ECO_SYNTH_DIR     := $(ECO_WORK)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/normanby_arb.v
ECO_SYNTH_SOURCES  = $(ECO_SRC)/rtl/arb_pkg.sv \
                     $(filter-out $(ECO_SRC)/rtl/arb_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SYNTH_STAMP   := $(ECO_SYNTH_DIR)/inputs.sha256

.PHONY: eco-synth

$(ECO_SYNTH_STAMP): $(ECO_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	sha256sum tools/synth.tcl $(wildcard constraints/*.sdc) $(ECO_SYNTH_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP)
	rm -f $@
	SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" TMPDIR=/tmp \
	  $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(TOOL_THREADS) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	test -s $@

eco-synth: $(ECO_SYNTH_NETLIST)
