name,figure,value
bahia_roc,bench_link_load_pct,85
bahia_roc,bench_peak_occupancy,3
bahia_roc,bench_sustained_trigger_khz,1000
bahia_roc,bench_workload_end_ns,127154
bahia_roc,bench_workload_start_ns,27154
bahia_roc,cell_area_um2,887076
bahia_roc,core_area_um2,3.86358e+06
bahia_roc,die_area_um2,7.00259e+06
bahia_roc,excepted_endpoints,906
bahia_roc,exceptions,28
bahia_roc,hold_slack_ns,0.09266
bahia_roc,max_delays_ns,54.195
bahia_roc,period_ns,8.695
bahia_roc,power_mw,61.6388
bahia_roc,setup_slack_ns,0.782737
bahia_roc,synth_cells,34752
bahia_roc,timed_endpoints,59887
bahia_roc,wire_length_um,2.91236e+06
