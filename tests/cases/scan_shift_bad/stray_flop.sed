# ----------------------------------------------------------------------
# stray_flop.sed: a plain flop added off the scan chains
# ----------------------------------------------------------------------
/^endmodule/i\
 DFFHQNx1_ASAP7_75t_R stray_hold (.CLK(1'b0),\
    .D(1'b0),\
    .QN());
