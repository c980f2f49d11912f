name,figure,value
txe,bench_cycles,22230
txe,bench_line_rate_mbps,2500
txe,bench_release_cycles,6
txe,cell_area_um2,826195
txe,core_area_um2,6.97239e+06
txe,die_area_um2,7.08487e+06
txe,excepted_endpoints,42208
txe,exceptions,19
txe,hold_slack_ns,0.122589
txe,max_delays_ns,11.111
txe,period_ns,12.8
txe,power_mw,79.8573
txe,release_cycles_spread,0
txe,setup_slack_ns,1.03265
txe,synth_cells,51048
txe,timed_endpoints,137930
txe,wire_length_um,4.26821e+06
