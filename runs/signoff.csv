name,figure,value
fornacite_ce,bench_pass_cycles,2088
fornacite_ce,cell_area_um2,676631
fornacite_ce,core_area_um2,3.17069e+06
fornacite_ce,die_area_um2,3.2499e+06
fornacite_ce,excepted_endpoints,10998
fornacite_ce,exceptions,43
fornacite_ce,hold_slack_ns,0.035341
fornacite_ce,max_delays_ns,8
fornacite_ce,period_ns,8.0128
fornacite_ce,power_mw,40.6814
fornacite_ce,setup_slack_ns,0.434804
fornacite_ce,synth_cells,31581
fornacite_ce,timed_endpoints,51055
fornacite_ce,wire_length_um,2.69175e+06
fornacite_ce_eco1,bench_pass_cycles,2088
fornacite_ce_eco1,cell_area_um2,695440
fornacite_ce_eco1,core_area_um2,3.18733e+06
fornacite_ce_eco1,die_area_um2,3.26675e+06
fornacite_ce_eco1,excepted_endpoints,10818
fornacite_ce_eco1,exceptions,43
fornacite_ce_eco1,hold_slack_ns,0.053704
fornacite_ce_eco1,max_delays_ns,8
fornacite_ce_eco1,period_ns,8.0128
fornacite_ce_eco1,power_mw,58.4861
fornacite_ce_eco1,setup_slack_ns,0.307649
fornacite_ce_eco1,synth_cells,33291
fornacite_ce_eco1,timed_endpoints,51217
fornacite_ce_eco1,wire_length_um,2.81097e+06
fornacite_ce_eco2,bench_pass_cycles,2088
fornacite_ce_eco2,cell_area_um2,674351
fornacite_ce_eco2,core_area_um2,3.18943e+06
fornacite_ce_eco2,die_area_um2,3.26888e+06
fornacite_ce_eco2,excepted_endpoints,10822
fornacite_ce_eco2,exceptions,43
fornacite_ce_eco2,hold_slack_ns,0.048665
fornacite_ce_eco2,max_delays_ns,8
fornacite_ce_eco2,period_ns,8.0128
fornacite_ce_eco2,power_mw,46.608
fornacite_ce_eco2,setup_slack_ns,0.246118
fornacite_ce_eco2,synth_cells,33366
fornacite_ce_eco2,timed_endpoints,51308
fornacite_ce_eco2,wire_length_um,2.79057e+06
