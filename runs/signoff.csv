name,figure,value
chennai_gre,bench_group_cycles,341
chennai_gre,bench_group_latency,405
chennai_gre,cell_area_um2,17351.4
chennai_gre,core_area_um2,35739.1
chennai_gre,die_area_um2,37490.3
chennai_gre,excepted_endpoints,2054
chennai_gre,exceptions,10
chennai_gre,hold_slack_ns,0.004593
chennai_gre,max_delays_ns,1.176
chennai_gre,period_ns,1.176
chennai_gre,power_mw,93.0059
chennai_gre,setup_slack_ns,0.012751
chennai_gre,synth_cells,119148
chennai_gre,timed_endpoints,47311
chennai_gre,wire_length_um,674362
chennai_gre-b0,bench_group_cycles,341
chennai_gre-b0,bench_group_latency,405
chennai_gre-b0,cell_area_um2,17351.4
chennai_gre-b0,core_area_um2,35739.1
chennai_gre-b0,die_area_um2,37490.3
chennai_gre-b0,excepted_endpoints,2056
chennai_gre-b0,exceptions,10
chennai_gre-b0,hold_slack_ns,0.004596
chennai_gre-b0,max_delays_ns,1.176
chennai_gre-b0,period_ns,1.176
chennai_gre-b0,power_mw,93.0062
chennai_gre-b0,setup_slack_ns,0.011853
chennai_gre-b0,synth_cells,119443
chennai_gre-b0,timed_endpoints,47315
chennai_gre-b0,wire_length_um,674943
