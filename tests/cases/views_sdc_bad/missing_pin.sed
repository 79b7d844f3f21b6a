/^set_case_analysis 0 \[get_ports {scan_en}\]$/ a set_case_analysis 0 [get_pins {u_clock_controller_dfi.u_switch.u_missing/QN}]
