# ----------------------------------------------------------------------
# sync_renamed.sed: clk_dfi test_mode synchronizer flops renamed
# ----------------------------------------------------------------------
s/\\u_clock_controller_dfi\.u_test_mode_sync\./\\u_clock_controller_dfi.u_mode_sync./
