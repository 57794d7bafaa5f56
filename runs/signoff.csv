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
