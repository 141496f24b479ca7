name,figure,value
zamora,bench_bist_cycles,5126
zamora,bench_cycles_per_cell_in,40
zamora,bench_cycles_per_cell_out,40
zamora,bench_first_word_ns_max,65.42
zamora,bench_reinsert_cycles_max,10
zamora,cell_area_um2,1.01096e+06
zamora,core_area_um2,4.12202e+06
zamora,die_area_um2,7.49676e+06
zamora,excepted_endpoints,43008
zamora,exceptions,26
zamora,hold_slack_ns,0.054846
zamora,max_delays_ns,58.474
zamora,period_ns,8.474
zamora,power_mw,68.8556
zamora,setup_slack_ns,0.122443
zamora,synth_cells,26838
zamora,timed_endpoints,79294
zamora,wire_length_um,3.88554e+06
