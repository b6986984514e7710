name,figure,value
masbate_cfo,bench_first_word_overhead,56
masbate_cfo,bench_words_per_cycle,1
masbate_cfo,cell_area_um2,14378.7
masbate_cfo,core_area_um2,44328.7
masbate_cfo,die_area_um2,46182.2
masbate_cfo,excepted_endpoints,23925
masbate_cfo,exceptions,18
masbate_cfo,hold_slack_ns,0.004157
masbate_cfo,max_delays_ns,0.941176
masbate_cfo,period_ns,0.941176
masbate_cfo,power_mw,95.7964
masbate_cfo,setup_slack_ns,0.02962
masbate_cfo,synth_cells,108183
masbate_cfo,timed_endpoints,26383
masbate_cfo,wire_length_um,462564
masbate_cfo-eco,bench_first_word_overhead,56
masbate_cfo-eco,bench_words_per_cycle,1
masbate_cfo-eco,cell_area_um2,14378.7
masbate_cfo-eco,core_area_um2,44328.7
masbate_cfo-eco,die_area_um2,46182.2
masbate_cfo-eco,excepted_endpoints,23925
masbate_cfo-eco,exceptions,18
masbate_cfo-eco,hold_slack_ns,0.004157
masbate_cfo-eco,max_delays_ns,0.941176
masbate_cfo-eco,period_ns,0.941176
masbate_cfo-eco,power_mw,95.7964
masbate_cfo-eco,setup_slack_ns,0.02962
masbate_cfo-eco,synth_cells,108183
masbate_cfo-eco,timed_endpoints,26383
masbate_cfo-eco,wire_length_um,462566
