name,figure,value
elblag_trig,bench_samples_per_kcycle,1000
elblag_trig,cell_area_um2,814658
elblag_trig,core_area_um2,4.23737e+06
elblag_trig,die_area_um2,4.35715e+06
elblag_trig,excepted_endpoints,6930
elblag_trig,exceptions,16
elblag_trig,hold_slack_ns,0.085701
elblag_trig,max_delays_ns,97.142
elblag_trig,multicycles,3
elblag_trig,period_ns,7.142
elblag_trig,power_mw,63.4515
elblag_trig,setup_slack_ns,0.361992
elblag_trig,synth_cells,42716
elblag_trig,timed_endpoints,25773
elblag_trig,wire_length_um,3.46464e+06
elblag_trig_b6,bench_samples_per_kcycle,1000
elblag_trig_b6,cell_area_um2,753665
elblag_trig_b6,core_area_um2,3.66219e+06
elblag_trig_b6,die_area_um2,3.77026e+06
elblag_trig_b6,excepted_endpoints,6894
elblag_trig_b6,exceptions,16
elblag_trig_b6,hold_slack_ns,0.089528
elblag_trig_b6,max_delays_ns,97.142
elblag_trig_b6,multicycles,3
elblag_trig_b6,period_ns,7.142
elblag_trig_b6,power_mw,60.643
elblag_trig_b6,setup_slack_ns,0.585301
elblag_trig_b6,synth_cells,42076
elblag_trig_b6,timed_endpoints,24152
elblag_trig_b6,wire_length_um,2.88476e+06
elblag_trig_eco1,bench_samples_per_kcycle,1000
elblag_trig_eco1,cell_area_um2,815605
elblag_trig_eco1,core_area_um2,4.23737e+06
elblag_trig_eco1,die_area_um2,4.35715e+06
elblag_trig_eco1,eco_cells_changed,97
elblag_trig_eco1,excepted_endpoints,6930
elblag_trig_eco1,exceptions,16
elblag_trig_eco1,hold_slack_ns,0.085701
elblag_trig_eco1,max_delays_ns,97.142
elblag_trig_eco1,multicycles,3
elblag_trig_eco1,period_ns,7.142
elblag_trig_eco1,power_mw,63.5011
elblag_trig_eco1,setup_slack_ns,0.361992
elblag_trig_eco1,synth_cells,42786
elblag_trig_eco1,timed_endpoints,25773
elblag_trig_eco1,wire_length_um,3.4675e+06
elblag_trig_eco2,bench_samples_per_kcycle,1000
elblag_trig_eco2,cell_area_um2,815794
elblag_trig_eco2,core_area_um2,4.23737e+06
elblag_trig_eco2,die_area_um2,4.35715e+06
elblag_trig_eco2,eco_cells_changed,7
elblag_trig_eco2,excepted_endpoints,6932
elblag_trig_eco2,exceptions,16
elblag_trig_eco2,hold_slack_ns,0.085701
elblag_trig_eco2,max_delays_ns,97.142
elblag_trig_eco2,multicycles,3
elblag_trig_eco2,period_ns,7.142
elblag_trig_eco2,power_mw,63.5261
elblag_trig_eco2,setup_slack_ns,0.361655
elblag_trig_eco2,synth_cells,42789
elblag_trig_eco2,timed_endpoints,25781
elblag_trig_eco2,wire_length_um,3.47212e+06
