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
bcr_rf,bench_cycles_per_sample,16
bcr_rf,cell_area_um2,516010
bcr_rf,core_area_um2,1.01056e+06
bcr_rf,die_area_um2,1.05476e+06
bcr_rf,excepted_endpoints,6432
bcr_rf,exceptions,10
bcr_rf,hold_slack_ns,0.113089
bcr_rf,max_delays_ns,102.5
bcr_rf,period_ns,12.5
bcr_rf,power_mw,31.911
bcr_rf,setup_slack_ns,0
bcr_rf,synth_cells,35579
bcr_rf,timed_endpoints,47461
bcr_rf,wire_length_um,1.60837e+06
