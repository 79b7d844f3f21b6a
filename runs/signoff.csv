name,figure,value
normanby_arb,bench_lane_rate_permille,1000
normanby_arb,bench_latency_cycles,9
normanby_arb,bench_pc_rate_permille,500
normanby_arb,cell_area_um2,8490.01
normanby_arb,core_area_um2,17965.4
normanby_arb,die_area_um2,19771.6
normanby_arb,excepted_endpoints,1210
normanby_arb,exceptions,42
normanby_arb,hold_slack_ns,0.010822
normanby_arb,max_delays_ns,2.111
normanby_arb,period_ns,1.111
normanby_arb,power_mw,91.6005
normanby_arb,setup_slack_ns,0.116397
normanby_arb,synth_cells,51457
normanby_arb,timed_endpoints,65178
normanby_arb,wire_length_um,284817
normanby_arb_8000,bench_lane_rate_permille,993
normanby_arb_8000,bench_latency_cycles,9
normanby_arb_8000,bench_pc_rate_permille,496
normanby_arb_8000,cell_area_um2,8352.81
normanby_arb_8000,core_area_um2,17965.4
normanby_arb_8000,die_area_um2,19771.6
normanby_arb_8000,excepted_endpoints,1212
normanby_arb_8000,exceptions,44
normanby_arb_8000,hold_slack_ns,0.010822
normanby_arb_8000,max_delays_ns,1.995
normanby_arb_8000,period_ns,1
normanby_arb_8000,power_mw,100.086
normanby_arb_8000,setup_slack_ns,0.063568
normanby_arb_8000,synth_cells,51206
normanby_arb_8000,timed_endpoints,65274
normanby_arb_8000,wire_length_um,284121
normanby_arb_eco,bench_lane_rate_permille,1000
normanby_arb_eco,bench_latency_cycles,9
normanby_arb_eco,bench_pc_rate_permille,500
normanby_arb_eco,cell_area_um2,8405.25
normanby_arb_eco,core_area_um2,17965.4
normanby_arb_eco,die_area_um2,19771.6
normanby_arb_eco,excepted_endpoints,1190
normanby_arb_eco,exceptions,42
normanby_arb_eco,hold_slack_ns,0.01243
normanby_arb_eco,max_delays_ns,2.111
normanby_arb_eco,period_ns,1.111
normanby_arb_eco,power_mw,91.8638
normanby_arb_eco,setup_slack_ns,0.127011
normanby_arb_eco,synth_cells,51855
normanby_arb_eco,timed_endpoints,65136
normanby_arb_eco,wire_length_um,284065
