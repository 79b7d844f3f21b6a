# ----------------------------------------------------------------------
# slow_pll_select.sed: clk_dfi PLL select flop 700 ps slow
# ----------------------------------------------------------------------
/(INSTANCE u_clock_controller_dfi\\\.u_switch\\\.u_pll_select)/,/(IOPATH CLK QN / s/(IOPATH CLK QN .*/(IOPATH CLK QN (700.000::700.000) (700.000::700.000))/
