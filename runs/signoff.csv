name,figure,value
bcr,bench_cycles_per_sample,16
bcr,cell_area_um2,357960
bcr,core_area_um2,4.21887e+06
bcr,die_area_um2,4.30871e+06
bcr,excepted_endpoints,6442
bcr,exceptions,10
bcr,hold_slack_ns,0.092179
bcr,max_delays_ns,102.5
bcr,period_ns,12.5
bcr,power_mw,93.0909
bcr,power_without_bank_estimate_mw,57.0909
bcr,setup_slack_ns,0
bcr,synth_cells,27891
bcr,timed_endpoints,29363
bcr,wire_length_um,1.90305e+06
