name,figure,value
mactan,bench_cycles,12127
mactan,bench_symbols_per_cycle,416
mactan,cell_area_um2,3860.45
mactan,core_area_um2,510204
mactan,die_area_um2,518097
mactan,excepted_endpoints,203
mactan,exceptions,13
mactan,hold_slack_ns,0.009238
mactan,max_delays_ns,7.9576
mactan,period_ns,0.9788
mactan,power_mw,702.673
mactan,setup_slack_ns,0.00201
mactan,synth_cells,17934
mactan,timed_endpoints,26449
mactan,wire_length_um,222718
mactan_lane,bench_cycles,12127
mactan_lane,bench_symbols_per_cycle,416
mactan_lane,cell_area_um2,23295.2
mactan_lane,core_area_um2,54965.4
mactan_lane,die_area_um2,57130.3
mactan_lane,excepted_endpoints,0
mactan_lane,exceptions,1
mactan_lane,hold_slack_ns,0.003003
mactan_lane,period_ns,0.9788
mactan_lane,power_mw,86.1079
mactan_lane,setup_slack_ns,0.00044
mactan_lane,synth_cells,167226
mactan_lane,timed_endpoints,68670
mactan_lane,wire_length_um,1.22312e+06
