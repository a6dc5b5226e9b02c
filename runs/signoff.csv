name,figure,value
pqr,bench_cycles,153809
pqr,bench_samples_per_kcycle,1000
pqr,cell_area_um2,692936
pqr,core_area_um2,5.49999e+06
pqr,die_area_um2,5.71148e+06
pqr,excepted_endpoints,12
pqr,exceptions,6
pqr,hold_slack_ns,0.085958
pqr,max_delays_ns,5
pqr,period_ns,12.5
pqr,power_mw,151.277
pqr,setup_slack_ns,0.017319
pqr,synth_cells,82624
pqr,timed_endpoints,40149
pqr,wire_length_um,3.99785e+06
