name,figure,value
dab_demod,bench_symbol_cycles,2500
dab_demod,cell_area_um2,890856
dab_demod,core_area_um2,3.26503e+06
dab_demod,die_area_um2,3.34215e+06
dab_demod,die_aspect,1.99981
dab_demod,excepted_endpoints,3860
dab_demod,exceptions,28
dab_demod,hold_slack_ns,0.057976
dab_demod,max_delays_ns,14.3333
dab_demod,period_ns,8.33333
dab_demod,power_mw,57.2728
dab_demod,setup_slack_ns,0.632607
dab_demod,synth_cells,50675
dab_demod,timed_endpoints,48540
dab_demod,wire_length_um,2.7262e+06
dab_demod_eco,bench_symbol_cycles,2500
dab_demod_eco,cell_area_um2,892293
dab_demod_eco,core_area_um2,3.26503e+06
dab_demod_eco,die_area_um2,3.34215e+06
dab_demod_eco,die_aspect,1.99981
dab_demod_eco,excepted_endpoints,3860
dab_demod_eco,exceptions,28
dab_demod_eco,hold_slack_ns,0.110002
dab_demod_eco,max_delays_ns,14.3333
dab_demod_eco,period_ns,8.33333
dab_demod_eco,power_mw,57.2811
dab_demod_eco,setup_slack_ns,0.632607
dab_demod_eco,synth_cells,50675
dab_demod_eco,timed_endpoints,48540
dab_demod_eco,wire_length_um,2.72757e+06
dab_demod_eco_kit,bench_symbol_cycles,2500
dab_demod_eco_kit,cell_area_um2,892293
dab_demod_eco_kit,core_area_um2,3.26503e+06
dab_demod_eco_kit,die_area_um2,3.34215e+06
dab_demod_eco_kit,die_aspect,1.99981
dab_demod_eco_kit,excepted_endpoints,3860
dab_demod_eco_kit,exceptions,28
dab_demod_eco_kit,hold_slack_ns,0.059347
dab_demod_eco_kit,max_delays_ns,14.3333
dab_demod_eco_kit,period_ns,8.33333
dab_demod_eco_kit,power_mw,58.159
dab_demod_eco_kit,setup_slack_ns,0.231752
dab_demod_eco_kit,synth_cells,50675
dab_demod_eco_kit,timed_endpoints,48540
dab_demod_eco_kit,wire_length_um,2.72757e+06
