# ----------------------------------------------------------------------
# async.sdc: bounds on the asynchronous inputs
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset port is asynchronous and feeds first synchronizer stages
# only, so it is bounded to one period of the fastest clock that it reaches.
# The input delay of zero only names the clock, and the bound replaces the
# check.

# Into the clk_noc reset synchronizer and its copy on clk_dfi
set_input_delay 0 -clock clk_noc [get_ports rst_noc_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_noc_n]
set_false_path -hold -from [get_ports rst_noc_n]

# Into the clk_dfi reset synchronizer and its copy on clk_noc, which the
# clk_noc port enable reads, so the bound is the clk_noc period
set_input_delay 0 -clock clk_dfi [get_ports rst_dfi_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_dfi_n]
set_false_path -hold -from [get_ports rst_dfi_n]

# Asynchronous, into the pclk reset synchronizer
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------
# Capture trigger
# ----------------------------------------------------------------------

# test_trigger is asynchronous to both PLL clocks. It feeds each trigger
# synchronizer and, as a level the tester holds through the pulses, each
# pulse gate enable. It is bounded to the faster clock's period.
set_input_delay 0 -clock clk_dfi [get_ports test_trigger]
set_input_delay 0 -clock clk_noc -add_delay [get_ports test_trigger]
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_trigger]
set_false_path -hold -from [get_ports test_trigger]
