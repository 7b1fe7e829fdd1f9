name,figure,value
bcr,bench_cycles_per_sample,16
bcr,cell_area_um2,358709
bcr,core_area_um2,4.21887e+06
bcr,die_area_um2,4.30871e+06
bcr,excepted_endpoints,6442
bcr,exceptions,10
bcr,hold_slack_ns,0.083719
bcr,max_delays_ns,102.5
bcr,period_ns,12.5
bcr,power_mw,93.0534
bcr,power_without_bank_estimate_mw,57.0909
bcr,setup_slack_ns,1.07872
bcr,synth_cells,27891
bcr,timed_endpoints,29359
bcr,wire_length_um,1.89642e+06
bcr_rf,bench_cycles_per_sample,16
bcr_rf,cell_area_um2,530067
bcr_rf,core_area_um2,1.01056e+06
bcr_rf,die_area_um2,1.05476e+06
bcr_rf,excepted_endpoints,6432
bcr_rf,exceptions,10
bcr_rf,hold_slack_ns,0.113206
bcr_rf,max_delays_ns,102.5
bcr_rf,period_ns,12.5
bcr_rf,power_mw,33.164
bcr_rf,setup_slack_ns,0.642022
bcr_rf,synth_cells,35579
bcr_rf,timed_endpoints,47457
bcr_rf,wire_length_um,2.11765e+06
bcr_rf100,bench_cycles_per_sample,16
bcr_rf100,cell_area_um2,544066
bcr_rf100,core_area_um2,1.03699e+06
bcr_rf100,die_area_um2,1.08176e+06
bcr_rf100,excepted_endpoints,6434
bcr_rf100,exceptions,10
bcr_rf100,hold_slack_ns,0.118216
bcr_rf100,max_delays_ns,100
bcr_rf100,period_ns,10
bcr_rf100,power_mw,42.6724
bcr_rf100,setup_slack_ns,0.301337
bcr_rf100,synth_cells,38617
bcr_rf100,timed_endpoints,47459
bcr_rf100,wire_length_um,2.24641e+06
