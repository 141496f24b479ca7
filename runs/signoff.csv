name,figure,value
zamora,bench_bist_cycles,5126
zamora,bench_cycles_per_cell_in,40
zamora,bench_cycles_per_cell_out,40
zamora,bench_first_word_ns_max,65.42
zamora,bench_reinsert_cycles_max,10
zamora,cell_area_um2,1.03448e+06
zamora,core_area_um2,4.00907e+06
zamora,die_area_um2,7.344e+06
zamora,excepted_endpoints,42896
zamora,exceptions,27
zamora,hold_slack_ns,-2.2402
zamora,max_delays_ns,58.474
zamora,period_ns,8.474
zamora,power_mw,68.8999
zamora,setup_slack_ns,-2.88293
zamora,synth_cells,26263
zamora,timed_endpoints,70884
zamora,wire_length_um,4.31021e+06
