name,figure,value
pqr,bench_cycles,153809
pqr,bench_samples_per_kcycle,1000
pqr,cell_area_um2,732188
pqr,core_area_um2,5.49999e+06
pqr,die_area_um2,5.71148e+06
pqr,excepted_endpoints,12
pqr,exceptions,6
pqr,hold_slack_ns,0.082298
pqr,max_delays_ns,5
pqr,period_ns,12.5
pqr,power_mw,152.146
pqr,setup_slack_ns,0.13924
pqr,synth_cells,88494
pqr,timed_endpoints,41259
pqr,wire_length_um,4.02986e+06
