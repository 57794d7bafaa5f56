name,figure,value
dab_demod,bench_symbol_cycles,2500
dab_demod,cell_area_um2,914160
dab_demod,core_area_um2,3.26503e+06
dab_demod,die_area_um2,3.34215e+06
dab_demod,die_aspect,1.99981
dab_demod,excepted_endpoints,4156
dab_demod,exceptions,28
dab_demod,hold_slack_ns,0.110679
dab_demod,max_delays_ns,14.3333
dab_demod,period_ns,8.33333
dab_demod,power_mw,46.6007
dab_demod,setup_slack_ns,0.597506
dab_demod,synth_cells,49625
dab_demod,timed_endpoints,48950
dab_demod,wire_length_um,2.93967e+06
dab_demod_kit,bench_symbol_cycles,2500
dab_demod_kit,cell_area_um2,914160
dab_demod_kit,core_area_um2,3.26503e+06
dab_demod_kit,die_area_um2,3.34215e+06
dab_demod_kit,die_aspect,1.99981
dab_demod_kit,excepted_endpoints,4156
dab_demod_kit,exceptions,28
dab_demod_kit,hold_slack_ns,0.109367
dab_demod_kit,max_delays_ns,14.3333
dab_demod_kit,period_ns,8.33333
dab_demod_kit,power_mw,47.2656
dab_demod_kit,setup_slack_ns,0.460266
dab_demod_kit,synth_cells,49625
dab_demod_kit,timed_endpoints,48950
dab_demod_kit,wire_length_um,2.93967e+06
