name,figure,value
pqr,bench_cycles,153809
pqr,bench_samples_per_kcycle,1000
pqr,cell_area_um2,673101
pqr,core_area_um2,5.49999e+06
pqr,die_area_um2,5.71148e+06
pqr,excepted_endpoints,12
pqr,exceptions,7
pqr,hold_slack_ns,0.082237
pqr,max_delays_ns,5
pqr,period_ns,12.5
pqr,power_mw,148.948
pqr,setup_slack_ns,0.090947
pqr,synth_cells,82404
pqr,timed_endpoints,31384
pqr,wire_length_um,3.77929e+06
