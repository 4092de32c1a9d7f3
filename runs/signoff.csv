name,figure,value
elblag_trig,bench_samples_per_kcycle,1000
elblag_trig,cell_area_um2,846761
elblag_trig,core_area_um2,4.23737e+06
elblag_trig,die_area_um2,4.35715e+06
elblag_trig,excepted_endpoints,6880
elblag_trig,exceptions,16
elblag_trig,hold_slack_ns,0.098579
elblag_trig,max_delays_ns,97.142
elblag_trig,multicycles,3
elblag_trig,period_ns,7.142
elblag_trig,power_mw,66.4603
elblag_trig,setup_slack_ns,-0.612075
elblag_trig,synth_cells,42430
elblag_trig,timed_endpoints,25618
elblag_trig,wire_length_um,3.46613e+06
