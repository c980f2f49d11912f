name,figure,value
txe,bench_cycles,25871
txe,bench_line_rate_mbps,2052
txe,bench_release_cycles,6
txe,cell_area_um2,658069
txe,core_area_um2,6.97239e+06
txe,die_area_um2,7.08487e+06
txe,excepted_endpoints,37622
txe,exceptions,19
txe,hold_slack_ns,0.137257
txe,max_delays_ns,11.111
txe,period_ns,12.8
txe,power_mw,105.954
txe,release_cycles_spread,0
txe,setup_slack_ns,0.921
txe,synth_cells,45735
txe,timed_endpoints,107906
txe,wire_length_um,3.39736e+06
