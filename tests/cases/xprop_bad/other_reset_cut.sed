# ----------------------------------------------------------------------
# other_reset_cut.sed: clk_noc enable never sees the clk_dfi reset
# ----------------------------------------------------------------------
/^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_reset_sync_dfi_on_noc\.u_sync\.sync_stage1\$[^ ]* /,/;/ s/\.D([^()]*)/.D(1'b1)/
