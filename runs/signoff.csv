name,figure,value
hdbtrx,bench_mbist_cycles,10435
hdbtrx,bench_pixels_per_kcycle,1000
hdbtrx,bench_steady_from_ns,775455
hdbtrx,bench_steady_to_ns,1.5162e+06
hdbtrx,cell_area_um2,661320
hdbtrx,core_area_um2,3.30851e+06
hdbtrx,core_power_mw,27.1374
hdbtrx,die_area_um2,7.1824e+06
hdbtrx,excepted_endpoints,19896
hdbtrx,exceptions,22
hdbtrx,hold_slack_ns,0.048146
hdbtrx,max_delays_ns,212.968
hdbtrx,period_ns,10
hdbtrx,power_mw,76.4859
hdbtrx,setup_slack_ns,0.423698
hdbtrx,synth_cells,37476
hdbtrx,timed_endpoints,55533
hdbtrx,wire_length_um,2.08804e+06
hdbtrx-eco,bench_mbist_cycles,10435
hdbtrx-eco,bench_pixels_per_kcycle,1000
hdbtrx-eco,cell_area_um2,651658
hdbtrx-eco,core_area_um2,3.30851e+06
hdbtrx-eco,die_area_um2,7.1824e+06
hdbtrx-eco,excepted_endpoints,19910
hdbtrx-eco,exceptions,22
hdbtrx-eco,hold_slack_ns,0.091932
hdbtrx-eco,max_delays_ns,213.309
hdbtrx-eco,period_ns,10
hdbtrx-eco,power_mw,63.5548
hdbtrx-eco,setup_slack_ns,0.043579
hdbtrx-eco,synth_cells,37341
hdbtrx-eco,timed_endpoints,54748
hdbtrx-eco,wire_length_um,1.97299e+06
hdbtrx-metal,bench_mbist_cycles,10435
hdbtrx-metal,bench_pixels_per_kcycle,1000
hdbtrx-metal,cell_area_um2,651658
hdbtrx-metal,core_area_um2,3.30851e+06
hdbtrx-metal,die_area_um2,7.1824e+06
hdbtrx-metal,excepted_endpoints,19906
hdbtrx-metal,exceptions,22
hdbtrx-metal,hold_slack_ns,0.091932
hdbtrx-metal,max_delays_ns,213.309
hdbtrx-metal,period_ns,10
hdbtrx-metal,power_mw,63.5629
hdbtrx-metal,setup_slack_ns,0.043579
hdbtrx-metal,synth_cells,37362
hdbtrx-metal,timed_endpoints,54748
hdbtrx-metal,wire_length_um,1.9734e+06
