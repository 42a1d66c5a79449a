name,figure,value
bahia_roc,bench_link_load_pct,85
bahia_roc,bench_peak_occupancy,3
bahia_roc,bench_sustained_trigger_khz,1000
bahia_roc,bench_workload_end_ns,127154
bahia_roc,bench_workload_start_ns,27154
bahia_roc,cell_area_um2,887218
bahia_roc,core_area_um2,3.86358e+06
bahia_roc,core_power_mw,29.2652
bahia_roc,die_area_um2,7.00259e+06
bahia_roc,excepted_endpoints,908
bahia_roc,exceptions,28
bahia_roc,hold_slack_ns,0.097445
bahia_roc,max_delays_ns,54.195
bahia_roc,period_ns,8.695
bahia_roc,power_mw,49.078
bahia_roc,setup_slack_ns,1.2453
bahia_roc,synth_cells,30448
bahia_roc,timed_endpoints,61396
bahia_roc,wire_length_um,2.98833e+06
bahia_roc-eco,bench_link_load_pct,85
bahia_roc-eco,bench_peak_occupancy,3
bahia_roc-eco,bench_sustained_trigger_khz,1000
bahia_roc-eco,bench_workload_end_ns,127154
bahia_roc-eco,bench_workload_start_ns,27154
bahia_roc-eco,cell_area_um2,888274
bahia_roc-eco,core_area_um2,3.86358e+06
bahia_roc-eco,core_power_mw,29.1059
bahia_roc-eco,die_area_um2,7.00259e+06
bahia_roc-eco,eco_change_pct,0.214154
bahia_roc-eco,excepted_endpoints,908
bahia_roc-eco,exceptions,28
bahia_roc-eco,hold_slack_ns,0.097443
bahia_roc-eco,max_delays_ns,54.195
bahia_roc-eco,period_ns,8.695
bahia_roc-eco,power_mw,46.7564
bahia_roc-eco,setup_slack_ns,1.24774
bahia_roc-eco,synth_cells,30445
bahia_roc-eco,timed_endpoints,61432
bahia_roc-eco,wire_length_um,3.00562e+06
bahia_roc-metal,bench_link_load_pct,85
bahia_roc-metal,bench_peak_occupancy,3
bahia_roc-metal,bench_sustained_trigger_khz,1000
bahia_roc-metal,bench_workload_end_ns,127154
bahia_roc-metal,bench_workload_start_ns,27154
bahia_roc-metal,cell_area_um2,888274
bahia_roc-metal,core_area_um2,3.86358e+06
bahia_roc-metal,core_power_mw,29.1236
bahia_roc-metal,die_area_um2,7.00259e+06
bahia_roc-metal,excepted_endpoints,920
bahia_roc-metal,exceptions,28
bahia_roc-metal,hold_slack_ns,0.09745
bahia_roc-metal,max_delays_ns,54.195
bahia_roc-metal,metal_cells_changed,0
bahia_roc-metal,period_ns,8.695
bahia_roc-metal,power_mw,46.7742
bahia_roc-metal,setup_slack_ns,1.23726
bahia_roc-metal,synth_cells,30603
bahia_roc-metal,timed_endpoints,61540
bahia_roc-metal,wire_length_um,3.09446e+06
bahia_roc_deep,bench_large_event_dropped_hits,0
bahia_roc_deep,bench_large_event_peak_data_words,240
bahia_roc_deep,bench_large_event_trigger_khz,140
bahia_roc_deep,bench_link_load_pct,85
bahia_roc_deep,bench_peak_occupancy,3
bahia_roc_deep,bench_sustained_trigger_khz,1000
bahia_roc_deep,bench_workload_end_ns,127154
bahia_roc_deep,bench_workload_start_ns,27154
bahia_roc_deep,cell_area_um2,895343
bahia_roc_deep,core_area_um2,5.14382e+06
bahia_roc_deep,core_power_mw,29.4881
bahia_roc_deep,die_area_um2,8.69448e+06
bahia_roc_deep,excepted_endpoints,944
bahia_roc_deep,exceptions,28
bahia_roc_deep,hold_slack_ns,0.098214
bahia_roc_deep,max_delays_ns,54.195
bahia_roc_deep,period_ns,8.695
bahia_roc_deep,power_mw,47.1497
bahia_roc_deep,setup_slack_ns,0.670012
bahia_roc_deep,synth_cells,31050
bahia_roc_deep,timed_endpoints,62926
bahia_roc_deep,wire_length_um,3.07766e+06
