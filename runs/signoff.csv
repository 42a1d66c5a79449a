name,figure,value
bahia_roc,bench_link_load_pct,85
bahia_roc,bench_peak_occupancy,3
bahia_roc,bench_sustained_trigger_khz,1000
bahia_roc,bench_workload_end_ns,127154
bahia_roc,bench_workload_start_ns,27154
bahia_roc,cell_area_um2,887793
bahia_roc,core_area_um2,3.86358e+06
bahia_roc,core_power_mw,25.9827
bahia_roc,die_area_um2,7.00259e+06
bahia_roc,excepted_endpoints,906
bahia_roc,exceptions,28
bahia_roc,hold_slack_ns,0.126298
bahia_roc,max_delays_ns,54.195
bahia_roc,period_ns,8.695
bahia_roc,power_mw,45.7984
bahia_roc,setup_slack_ns,1.00517
bahia_roc,synth_cells,29990
bahia_roc,timed_endpoints,60820
bahia_roc,wire_length_um,2.79545e+06
bahia_roc-eco,bench_link_load_pct,85
bahia_roc-eco,bench_peak_occupancy,3
bahia_roc-eco,bench_sustained_trigger_khz,1000
bahia_roc-eco,bench_workload_end_ns,127154
bahia_roc-eco,bench_workload_start_ns,27154
bahia_roc-eco,cell_area_um2,889227
bahia_roc-eco,core_area_um2,3.86358e+06
bahia_roc-eco,core_power_mw,25.8293
bahia_roc-eco,die_area_um2,7.00259e+06
bahia_roc-eco,eco_change_pct,0.22294
bahia_roc-eco,excepted_endpoints,906
bahia_roc-eco,exceptions,28
bahia_roc-eco,hold_slack_ns,0.126298
bahia_roc-eco,max_delays_ns,54.195
bahia_roc-eco,period_ns,8.695
bahia_roc-eco,power_mw,43.4828
bahia_roc-eco,setup_slack_ns,0.858395
bahia_roc-eco,synth_cells,29955
bahia_roc-eco,timed_endpoints,60856
bahia_roc-eco,wire_length_um,2.82984e+06
