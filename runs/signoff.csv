name,figure,value
bcr,bench_cycles_per_sample,16
bcr,cell_area_um2,318808
bcr,core_area_um2,4.21887e+06
bcr,die_area_um2,4.30871e+06
bcr,excepted_endpoints,5842
bcr,exceptions,10
bcr,hold_slack_ns,0.135247
bcr,max_delays_ns,102.5
bcr,period_ns,12.5
bcr,power_mw,105.373
bcr,setup_slack_ns,0
bcr,synth_cells,24603
bcr,timed_endpoints,27549
bcr,wire_length_um,1.73056e+06
