name,figure,value
fornacite_ce,bench_pass_cycles,2088
fornacite_ce,cell_area_um2,736002
fornacite_ce,core_area_um2,3.18733e+06
fornacite_ce,die_area_um2,3.26675e+06
fornacite_ce,excepted_endpoints,10770
fornacite_ce,exceptions,38
fornacite_ce,hold_slack_ns,0.050351
fornacite_ce,max_delays_ns,8
fornacite_ce,period_ns,8.0128
fornacite_ce,power_mw,70.3307
fornacite_ce,setup_slack_ns,0.013673
fornacite_ce,synth_cells,33283
fornacite_ce,timed_endpoints,51151
fornacite_ce,wire_length_um,2.76232e+06
