name,figure,value
centaurus_te,bench_export_gbps,4
centaurus_te,bench_idle_end_ns,2210
centaurus_te,bench_idle_start_ns,210
centaurus_te,bench_load_end_ns,1433
centaurus_te,bench_load_start_ns,429
centaurus_te,cell_area_um2,5040.29
centaurus_te,core_area_um2,17522.8
centaurus_te,die_area_um2,18738.2
centaurus_te,excepted_endpoints,80
centaurus_te,exceptions,12
centaurus_te,hold_slack_ns,0.004809
centaurus_te,max_delays_ns,1
centaurus_te,period_ns,1
centaurus_te,power_mw,68.1794
centaurus_te,setup_slack_ns,0.079558
centaurus_te,synth_cells,27054
centaurus_te,timed_endpoints,35430
centaurus_te,wire_length_um,269656
centaurus_te_eco,bench_export_gbps,4
centaurus_te_eco,bench_idle_end_ns,2210
centaurus_te_eco,bench_idle_start_ns,210
centaurus_te_eco,bench_load_end_ns,1433
centaurus_te_eco,bench_load_start_ns,429
centaurus_te_eco,cell_area_um2,5517.77
centaurus_te_eco,core_area_um2,17522.8
centaurus_te_eco,die_area_um2,18738.2
centaurus_te_eco,excepted_endpoints,80
centaurus_te_eco,exceptions,12
centaurus_te_eco,hold_slack_ns,0.004663
centaurus_te_eco,max_delays_ns,1
centaurus_te_eco,period_ns,1
centaurus_te_eco,power_mw,68.604
centaurus_te_eco,setup_slack_ns,0.020038
centaurus_te_eco,synth_cells,30253
centaurus_te_eco,timed_endpoints,36106
centaurus_te_eco,wire_length_um,377663
centaurus_te_rev3,bench_export_gbps,4
centaurus_te_rev3,bench_idle_end_ns,2210
centaurus_te_rev3,bench_idle_start_ns,210
centaurus_te_rev3,bench_load_end_ns,1433
centaurus_te_rev3,bench_load_start_ns,429
centaurus_te_rev3,cell_area_um2,5596.14
centaurus_te_rev3,core_area_um2,17522.8
centaurus_te_rev3,die_area_um2,18738.2
centaurus_te_rev3,excepted_endpoints,80
centaurus_te_rev3,exceptions,12
centaurus_te_rev3,hold_slack_ns,0.004663
centaurus_te_rev3,max_delays_ns,1
centaurus_te_rev3,period_ns,1
centaurus_te_rev3,power_mw,68.6053
centaurus_te_rev3,setup_slack_ns,0.020007
centaurus_te_rev3,synth_cells,30421
centaurus_te_rev3,timed_endpoints,36106
centaurus_te_rev3,wire_length_um,378225
centaurus_te_rev4,bench_export_gbps,4
centaurus_te_rev4,bench_idle_end_ns,2210
centaurus_te_rev4,bench_idle_start_ns,210
centaurus_te_rev4,bench_load_end_ns,1433
centaurus_te_rev4,bench_load_start_ns,429
centaurus_te_rev4,cell_area_um2,5488.28
centaurus_te_rev4,core_area_um2,17522.8
centaurus_te_rev4,die_area_um2,18738.2
centaurus_te_rev4,excepted_endpoints,80
centaurus_te_rev4,exceptions,12
centaurus_te_rev4,hold_slack_ns,0.004607
centaurus_te_rev4,max_delays_ns,1
centaurus_te_rev4,period_ns,1
centaurus_te_rev4,power_mw,68.5012
centaurus_te_rev4,setup_slack_ns,0.059386
centaurus_te_rev4,synth_cells,30444
centaurus_te_rev4,timed_endpoints,36130
centaurus_te_rev4,wire_length_um,295466
centaurus_te_spares,bench_export_gbps,4
centaurus_te_spares,bench_idle_end_ns,2210
centaurus_te_spares,bench_idle_start_ns,210
centaurus_te_spares,bench_load_end_ns,1433
centaurus_te_spares,bench_load_start_ns,429
centaurus_te_spares,cell_area_um2,5596.14
centaurus_te_spares,core_area_um2,17522.8
centaurus_te_spares,die_area_um2,18738.2
centaurus_te_spares,excepted_endpoints,80
centaurus_te_spares,exceptions,12
centaurus_te_spares,hold_slack_ns,0.004663
centaurus_te_spares,max_delays_ns,1
centaurus_te_spares,period_ns,1
centaurus_te_spares,power_mw,68.605
centaurus_te_spares,setup_slack_ns,0.020012
centaurus_te_spares,synth_cells,30253
centaurus_te_spares,timed_endpoints,36106
centaurus_te_spares,wire_length_um,378020
