name,figure,value
mactan_lane,bench_cycles,12127
mactan_lane,bench_symbols_per_cycle,416
mactan_lane,cell_area_um2,22409.8
mactan_lane,core_area_um2,53187.8
mactan_lane,die_area_um2,55315.4
mactan_lane,excepted_endpoints,0
mactan_lane,exceptions,1
mactan_lane,hold_slack_ns,-0.042566
mactan_lane,period_ns,0.9788
mactan_lane,power_mw,85.0909
mactan_lane,setup_slack_ns,-0.031576
mactan_lane,synth_cells,160521
mactan_lane,timed_endpoints,68070
mactan_lane,wire_length_um,1.1674e+06
