# ----------------------------------------------------------------------
# stage_tied.sed: clk_dfi test_mode first stage D tied low
# ----------------------------------------------------------------------
/^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_clock_controller_dfi\.u_test_mode_sync\.sync_stage1\$[^ ]* /,/;/ s/\.D([^()]*)/.D(1'b0)/
