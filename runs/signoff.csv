name,figure,value
bcr,bench_cycles_per_sample,16
bcr,cell_area_um2,356939
bcr,core_area_um2,4.21887e+06
bcr,die_area_um2,4.30871e+06
bcr,excepted_endpoints,6408
bcr,exceptions,10
bcr,hold_slack_ns,0.120279
bcr,max_delays_ns,102.5
bcr,period_ns,12.5
bcr,power_mw,107.605
bcr,setup_slack_ns,0
bcr,synth_cells,28821
bcr,timed_endpoints,29243
bcr,wire_length_um,1.82691e+06
