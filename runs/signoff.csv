name,figure,value
txe,bench_cycles,22229
txe,bench_line_rate_mbps,2500
txe,bench_release_cycles,6
txe,cell_area_um2,857327
txe,core_area_um2,6.97239e+06
txe,die_area_um2,7.08487e+06
txe,excepted_endpoints,43636
txe,exceptions,16
txe,hold_slack_ns,0.128104
txe,max_delays_ns,11.111
txe,period_ns,12.8
txe,power_mw,84.3601
txe,release_cycles_spread,0
txe,setup_slack_ns,0
txe,synth_cells,55072
txe,timed_endpoints,141763
txe,wire_length_um,4.37916e+06
