# ----------------------------------------------------------------------
# checks.mk: floorplan, scan and view checks of the changed layout
# ----------------------------------------------------------------------

ECO_CHECKS      := $(ECO_WORK)/checks
ECO_SPARES_USED := eco/spares_used.tsv
ECO_DEF          = $(ECO_RESULTS)/6_final.def
ECO_NETLIST      = $(ECO_RESULTS)/6_final.v
ECO_CHAINS       = $(ECO_RESULTS)/scan_chains.tsv
ECO_VIEWS       ?= $(ECO_WORK)/scan_views

.PHONY: eco-check-floorplan eco-check-floorplan-case eco-scan-shift eco-scan-shift-bad eco-scan-views

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

# The used spares leave the tie-off item and are checked against their
# roles instead
eco-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(ECO_DEF) --chains $(ECO_CHAINS) \
	  --used-spares $(ECO_SPARES_USED)

# Each bad input must fail with exit code 1 and a failed item: the list
# without the clk_noc stage 2, and the layout with an unlisted spare
# inverter of the clk_dfi cluster taken off its tie net onto test_mode
eco-check-floorplan-case:
	mkdir -p $(ECO_CHECKS)/floorplan_bad
	sed '/^spare_noc_02\t/d' $(ECO_SPARES_USED) > $(ECO_CHECKS)/floorplan_bad/spares_short.tsv
	! cmp -s $(ECO_SPARES_USED) $(ECO_CHECKS)/floorplan_bad/spares_short.tsv
	$(EXPECT_MISS) $(ECO_CHECKS)/floorplan_bad/short.txt '^FAIL  spare tie-offs .*spare_noc_02/' \
	  python3 scripts/check_floorplan.py --config flow/config.mk --def $(ECO_DEF) --chains $(ECO_CHAINS) \
	  --used-spares $(ECO_CHECKS)/floorplan_bad/spares_short.tsv
	sed -e 's/ ( spare_dfi_27 A )//' -e 's/^\(    - test_mode \)(/\1( spare_dfi_27 A ) (/' \
	  $(ECO_DEF) > $(ECO_CHECKS)/floorplan_bad/extra_spare.def
	grep -q '^    - test_mode ( spare_dfi_27 A ) ' $(ECO_CHECKS)/floorplan_bad/extra_spare.def
	$(EXPECT_MISS) $(ECO_CHECKS)/floorplan_bad/extra.txt '^FAIL  spare tie-offs .*spare_dfi_27/A on test_mode' \
	  python3 scripts/check_floorplan.py --config flow/config.mk --def $(ECO_CHECKS)/floorplan_bad/extra_spare.def \
	  --chains $(ECO_CHAINS) --used-spares $(ECO_SPARES_USED)

# ----------------------------------------------------------------------
# Scan shift and capture
# ----------------------------------------------------------------------

eco-scan-shift:
	$(SIM_ENV) python3 scripts/scan_shift.py --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) \
	  --work $(ECO_CHECKS)/scan_shift
	$(SIM_ENV) python3 scripts/scan_capture.py --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) \
	  --used-spares $(ECO_SPARES_USED) --work $(ECO_CHECKS)/scan_capture

# The clk_dfi stage 1 with its D on the tie net must fail the capture, and
# the clk_noc stage 2 with its SI there must fail the shift of chain 7
eco-scan-shift-bad:
	mkdir -p $(ECO_CHECKS)/scan_bad
	sed '/ spare_dfi_01 (/,/;/s/\.D([^)]*)/.D(spare_dfi_tie_low)/' $(ECO_NETLIST) \
	  > $(ECO_CHECKS)/scan_bad/stage1_tied.v
	! cmp -s $(ECO_NETLIST) $(ECO_CHECKS)/scan_bad/stage1_tied.v
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_CHECKS)/scan_bad/capture.txt \
	  '^scan capture: FAILED: place of .* expected from spare_dfi_01 ' \
	  python3 scripts/scan_capture.py --netlist $(ECO_CHECKS)/scan_bad/stage1_tied.v --chains $(ECO_CHAINS) \
	  --used-spares $(ECO_SPARES_USED) --work $(ECO_CHECKS)/scan_bad/capture
	sed '/ spare_noc_02 (/,/;/s/\.SI([^)]*)/.SI(spare_noc_tie_low)/' $(ECO_NETLIST) \
	  > $(ECO_CHECKS)/scan_bad/link_cut.v
	! cmp -s $(ECO_NETLIST) $(ECO_CHECKS)/scan_bad/link_cut.v
	$(SIM_ENV) $(EXPECT_MISS) $(ECO_CHECKS)/scan_bad/shift.txt '^scan shift: chain 7 FAILED' \
	  python3 scripts/scan_shift.py --netlist $(ECO_CHECKS)/scan_bad/link_cut.v --chains $(ECO_CHAINS) \
	  --work $(ECO_CHECKS)/scan_bad/shift

# ----------------------------------------------------------------------
# Scan description and spare table
# ----------------------------------------------------------------------

# Written beside the build until the release takes them into the views
eco-scan-views:
	mkdir -p $(ECO_VIEWS)
	$(PYTHON) scripts/views_files.py scan $(ECO_VIEWS)/normanby_arb_scan.tsv \
	  --scan-def $(ECO_VIEWS)/normanby_arb_scan.def --chains $(ECO_CHAINS) --def $(ECO_DEF) \
	  --config flow/config.mk --used-spares $(ECO_SPARES_USED) --generator scripts/views_files.py
	$(PYTHON) scripts/views_files.py spares $(ECO_VIEWS)/normanby_arb_spares.tsv --def $(ECO_DEF) \
	  --config flow/config.mk --used-spares $(ECO_SPARES_USED) --generator scripts/views_files.py
