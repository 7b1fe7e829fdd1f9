name,figure,value
bcr,bench_cycles_per_sample,16
bcr,cell_area_um2,359037
bcr,core_area_um2,4.21887e+06
bcr,die_area_um2,4.30871e+06
bcr,excepted_endpoints,6442
bcr,exceptions,10
bcr,hold_slack_ns,0.114461
bcr,max_delays_ns,102.5
bcr,period_ns,12.5
bcr,power_mw,93.772
bcr,power_without_bank_estimate_mw,57.772
bcr,setup_slack_ns,0.473094
bcr,synth_cells,27891
bcr,timed_endpoints,29359
bcr,wire_length_um,1.92703e+06
bcr_rf,bench_cycles_per_sample,16
bcr_rf,cell_area_um2,516620
bcr_rf,core_area_um2,1.01056e+06
bcr_rf,die_area_um2,1.05476e+06
bcr_rf,excepted_endpoints,6432
bcr_rf,exceptions,10
bcr_rf,hold_slack_ns,0.121044
bcr_rf,max_delays_ns,102.5
bcr_rf,period_ns,12.5
bcr_rf,power_mw,31.8073
bcr_rf,setup_slack_ns,0.751815
bcr_rf,synth_cells,35579
bcr_rf,timed_endpoints,47457
bcr_rf,wire_length_um,1.61273e+06
bcr_rf100,bench_cycles_per_sample,16
bcr_rf100,cell_area_um2,528244
bcr_rf100,core_area_um2,1.03699e+06
bcr_rf100,die_area_um2,1.08176e+06
bcr_rf100,excepted_endpoints,6432
bcr_rf100,exceptions,10
bcr_rf100,hold_slack_ns,0.109612
bcr_rf100,max_delays_ns,100
bcr_rf100,period_ns,10
bcr_rf100,power_mw,40.8586
bcr_rf100,setup_slack_ns,0.423312
bcr_rf100,synth_cells,38617
bcr_rf100,timed_endpoints,47457
bcr_rf100,wire_length_um,1.68867e+06
