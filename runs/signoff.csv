name,figure,value
hdbtrx,bench_mbist_cycles,10435
hdbtrx,bench_pixels_per_kcycle,1000
hdbtrx,cell_area_um2,633293
hdbtrx,core_area_um2,3.30851e+06
hdbtrx,die_area_um2,7.1824e+06
hdbtrx,excepted_endpoints,19944
hdbtrx,exceptions,22
hdbtrx,hold_slack_ns,0.101736
hdbtrx,max_delays_ns,188.468
hdbtrx,period_ns,10
hdbtrx,power_mw,63.4624
hdbtrx,setup_slack_ns,-0.985449
hdbtrx,synth_cells,37335
hdbtrx,timed_endpoints,54786
hdbtrx,wire_length_um,1.91711e+06
