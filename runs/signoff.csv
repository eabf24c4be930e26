name,figure,value
oystercatcher,bench_drain_words_per_kcycle,994
oystercatcher,cell_area_um2,1.1918e+06
oystercatcher,core_area_um2,7.8125e+06
oystercatcher,die_area_um2,1.21907e+07
oystercatcher,excepted_endpoints,56792
oystercatcher,exceptions,38
oystercatcher,hold_slack_ns,0.021473
oystercatcher,max_delays_ns,270.628
oystercatcher,period_ns,9.708
oystercatcher,power_mw,73.2552
oystercatcher,setup_slack_ns,0.172535
oystercatcher,synth_cells,42965
oystercatcher,timed_endpoints,59441
oystercatcher,wire_length_um,5.8539e+06
oystercatcher_eco,bench_drain_words_per_kcycle,994
oystercatcher_eco,cell_area_um2,1.12169e+06
oystercatcher_eco,core_area_um2,7.70744e+06
oystercatcher_eco,die_area_um2,1.20652e+07
oystercatcher_eco,excepted_endpoints,17740
oystercatcher_eco,exceptions,31
oystercatcher_eco,hold_slack_ns,0.001642
oystercatcher_eco,max_delays_ns,82.884
oystercatcher_eco,period_ns,9.708
oystercatcher_eco,power_mw,71.4115
oystercatcher_eco,setup_slack_ns,-0.015048
oystercatcher_eco,synth_cells,39638
oystercatcher_eco,timed_endpoints,57405
oystercatcher_eco,wire_length_um,5.77185e+06
