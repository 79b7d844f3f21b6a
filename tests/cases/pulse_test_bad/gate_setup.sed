# ----------------------------------------------------------------------
# gate_setup.sed: clk_dfi pulse gate enable setup of 800 ps
# ----------------------------------------------------------------------
/(INSTANCE u_clock_controller_dfi\\\.u_pulse_gate\\\.u_icg)/,/(WIDTH / {
  /(SETUP ([a-z]*edge ENA)/ s/([-0-9.]*::[-0-9.]*))$/(800.000::800.000))/
  /(SETUP (COND ~SE ([a-z]*edge ENA)/ s/([-0-9.]*::[-0-9.]*))$/(800.000::800.000))/
}
