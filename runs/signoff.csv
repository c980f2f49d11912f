name,figure,value
txe,bench_cycles,22229
txe,bench_line_rate_mbps,2500
txe,bench_release_cycles,6
txe,cell_area_um2,894042
txe,core_area_um2,6.97239e+06
txe,die_area_um2,7.08487e+06
txe,excepted_endpoints,44436
txe,exceptions,16
txe,hold_slack_ns,0.141246
txe,max_delays_ns,11.111
txe,period_ns,12.8
txe,power_mw,84.8805
txe,release_cycles_spread,0
txe,setup_slack_ns,0
txe,synth_cells,56442
txe,timed_endpoints,143375
txe,wire_length_um,4.7408e+06
