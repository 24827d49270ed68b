name,figure,value
fornacite_ce,bench_pass_cycles,2088
fornacite_ce,cell_area_um2,694462
fornacite_ce,core_area_um2,3.18733e+06
fornacite_ce,die_area_um2,3.26675e+06
fornacite_ce,excepted_endpoints,10788
fornacite_ce,exceptions,38
fornacite_ce,hold_slack_ns,0.053687
fornacite_ce,max_delays_ns,8
fornacite_ce,period_ns,8.0128
fornacite_ce,power_mw,58.4596
fornacite_ce,setup_slack_ns,0.363641
fornacite_ce,synth_cells,33283
fornacite_ce,timed_endpoints,51160
fornacite_ce,wire_length_um,2.80912e+06
