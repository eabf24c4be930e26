name,figure,value
oystercatcher,bench_drain_words_per_kcycle,996
oystercatcher,cell_area_um2,1.25353e+06
oystercatcher,core_area_um2,7.92806e+06
oystercatcher,die_area_um2,1.23248e+07
oystercatcher,excepted_endpoints,20164
oystercatcher,exceptions,29
oystercatcher,hold_slack_ns,-4.19843
oystercatcher,max_delays_ns,82.884
oystercatcher,period_ns,9.708
oystercatcher,power_mw,70.8982
oystercatcher,setup_slack_ns,-1.53534
oystercatcher,synth_cells,43412
oystercatcher,timed_endpoints,42166
oystercatcher,wire_length_um,6.38237e+06
