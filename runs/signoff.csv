name,figure,value
dab_demod,bench_symbol_cycles,2500
dab_demod,cell_area_um2,921385
dab_demod,core_area_um2,3.18822e+06
dab_demod,die_area_um2,3.26442e+06
dab_demod,die_aspect,1.99981
dab_demod,excepted_endpoints,4170
dab_demod,exceptions,28
dab_demod,hold_slack_ns,0.088443
dab_demod,max_delays_ns,14.3333
dab_demod,period_ns,8.33333
dab_demod,power_mw,45.5745
dab_demod,setup_slack_ns,0.534214
dab_demod,synth_cells,47798
dab_demod,timed_endpoints,48154
dab_demod,wire_length_um,3.15055e+06
dab_demod_eco,bench_symbol_cycles,2500
dab_demod_eco,cell_area_um2,921385
dab_demod_eco,core_area_um2,3.18822e+06
dab_demod_eco,die_area_um2,3.26442e+06
dab_demod_eco,die_aspect,1.99981
dab_demod_eco,excepted_endpoints,4170
dab_demod_eco,exceptions,28
dab_demod_eco,hold_slack_ns,0.088443
dab_demod_eco,max_delays_ns,14.3333
dab_demod_eco,period_ns,8.33333
dab_demod_eco,power_mw,45.5745
dab_demod_eco,setup_slack_ns,0.534214
dab_demod_eco,synth_cells,47798
dab_demod_eco,timed_endpoints,48154
dab_demod_eco,wire_length_um,3.15066e+06
dab_demod_kit,bench_symbol_cycles,2500
dab_demod_kit,cell_area_um2,921385
dab_demod_kit,core_area_um2,3.18822e+06
dab_demod_kit,die_area_um2,3.26442e+06
dab_demod_kit,die_aspect,1.99981
dab_demod_kit,excepted_endpoints,4170
dab_demod_kit,exceptions,28
dab_demod_kit,hold_slack_ns,0.077797
dab_demod_kit,max_delays_ns,14.3333
dab_demod_kit,period_ns,8.33333
dab_demod_kit,power_mw,46.2538
dab_demod_kit,setup_slack_ns,0.500693
dab_demod_kit,synth_cells,47798
dab_demod_kit,timed_endpoints,48154
dab_demod_kit,wire_length_um,3.15055e+06
dab_demod_release22,bench_symbol_cycles,2500
dab_demod_release22,cell_area_um2,941318
dab_demod_release22,core_area_um2,3.26503e+06
dab_demod_release22,die_area_um2,3.34215e+06
dab_demod_release22,die_aspect,1.99981
dab_demod_release22,excepted_endpoints,4166
dab_demod_release22,exceptions,28
dab_demod_release22,hold_slack_ns,0.109608
dab_demod_release22,max_delays_ns,14.3333
dab_demod_release22,period_ns,8.33333
dab_demod_release22,power_mw,45.9491
dab_demod_release22,setup_slack_ns,0.58423
dab_demod_release22,synth_cells,49769
dab_demod_release22,timed_endpoints,48952
dab_demod_release22,wire_length_um,2.97732e+06
dab_demod_release22_kit,bench_symbol_cycles,2500
dab_demod_release22_kit,cell_area_um2,941318
dab_demod_release22_kit,core_area_um2,3.26503e+06
dab_demod_release22_kit,die_area_um2,3.34215e+06
dab_demod_release22_kit,die_aspect,1.99981
dab_demod_release22_kit,excepted_endpoints,4166
dab_demod_release22_kit,exceptions,28
dab_demod_release22_kit,hold_slack_ns,0.106962
dab_demod_release22_kit,max_delays_ns,14.3333
dab_demod_release22_kit,period_ns,8.33333
dab_demod_release22_kit,power_mw,46.6551
dab_demod_release22_kit,setup_slack_ns,0.521311
dab_demod_release22_kit,synth_cells,49769
dab_demod_release22_kit,timed_endpoints,48952
dab_demod_release22_kit,wire_length_um,2.97732e+06
