name,figure,value
gdc,bench_samples_per_cycle,4
gdc,cell_area_um2,966896
gdc,core_area_um2,4.76898e+06
gdc,die_area_um2,4.86184e+06
gdc,excepted_endpoints,574
gdc,exceptions,12
gdc,hold_slack_ns,0.1461
gdc,max_delays_ns,33.333
gdc,period_ns,13.333
gdc,power_mw,172.402
gdc,setup_slack_ns,0.046107
gdc,synth_cells,67117
gdc,timed_endpoints,51590
gdc,wire_length_um,4.14603e+06
