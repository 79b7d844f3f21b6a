# ----------------------------------------------------------------------
# capture.sdc: at-speed capture mode constraints of normanby_arb
# ----------------------------------------------------------------------

set ::constraint_mode capture

source constraints/clocks.sdc

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Capture mode holds test_mode high and scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester lowers scan_en with scan_clk stopped, and the switch has handed
# back to the PLL side before the trigger, so the pulses are PLL clock edges.
set_case_analysis 1 [get_pins u_clock_controller_*.u_switch.u_pll_select/QN]
set_case_analysis 0 [get_pins u_clock_controller_*.u_switch.u_scan_select/QN]

source constraints/environment.sdc

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The APB registers run on scan_clk through the static clock mux.
set apb_clock scan_clk
source constraints/ports.sdc
source constraints/async.sdc

# ----------------------------------------------------------------------
# clk_noc and clk_dfi crossings
# ----------------------------------------------------------------------

# Capture times at speed only the paths inside one PLL domain. The FIFO
# pointers and handshakes between the two keep their functional bound, so
# that capture adds no constraint the layout must meet.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_dfi]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_dfi]

# Read-side pointer and handshake back to clk_noc, bounded likewise
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dfi] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_dfi] -to [get_clocks clk_noc]

# ----------------------------------------------------------------------
# scan_clk crossings
# ----------------------------------------------------------------------

# scan_clk stays low while the pulses run, so the register file and the
# pulse count control flop hold still. Their paths into the PLL domains are
# left out of the at-speed timing, with the functional bound kept.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_dfi clk_noc}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_dfi clk_noc}]

# Status counts and the reset indication back to the register file are
# held under their own toggle. They take one clk_noc period, the bound that
# scan.sdc gives every path from the PLL domains to scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dfi] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_dfi] -to [get_clocks scan_clk]

# ----------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------

source constraints/scan.sdc
