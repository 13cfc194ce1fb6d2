name,figure,value
cgm,bench_cells_per_kcycle,3994
cgm,bench_latency_cycles,8
cgm,bench_long_row_cells_per_kcycle,4000
cgm,bench_one_cell_rows_cells_per_kcycle,4000
cgm,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm,bench_shared_rows_cells_per_kcycle,3999
cgm,bench_shared_rows_startup_cells_per_kcycle,3985
cgm,bench_short_rows_cells_per_kcycle,4000
cgm,bench_virus_cells_per_kcycle,4000
cgm,bench_virus_end_ns,7911
cgm,bench_virus_start_ns,242
cgm,cell_area_um2,17512.8
cgm,core_area_um2,34705.7
cgm,die_area_um2,35531.8
cgm,excepted_endpoints,3780
cgm,exceptions,16
cgm,hold_slack_ns,0.006948
cgm,max_delays_ns,1.111
cgm,period_ns,1.111
cgm,power_mw,67.273
cgm,setup_slack_ns,0.095988
cgm,synth_cells,92882
cgm,timed_endpoints,147364
cgm,wire_length_um,737163
cgm_1000,bench_cells_per_kcycle,3995
cgm_1000,bench_latency_cycles,8
cgm_1000,bench_long_row_cells_per_kcycle,4000
cgm_1000,bench_one_cell_rows_cells_per_kcycle,4000
cgm_1000,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm_1000,bench_shared_rows_cells_per_kcycle,3999
cgm_1000,bench_shared_rows_startup_cells_per_kcycle,3987
cgm_1000,bench_short_rows_cells_per_kcycle,4000
cgm_1000,bench_virus_cells_per_kcycle,4000
cgm_1000,bench_virus_end_ns,7135
cgm_1000,bench_virus_start_ns,235
cgm_1000,cell_area_um2,17512.8
cgm_1000,core_area_um2,34705.7
cgm_1000,die_area_um2,35531.8
cgm_1000,excepted_endpoints,3780
cgm_1000,exceptions,16
cgm_1000,hold_slack_ns,0.006948
cgm_1000,max_delays_ns,1
cgm_1000,period_ns,1
cgm_1000,power_mw,74.6809
cgm_1000,setup_slack_ns,0.036751
cgm_1000,synth_cells,92882
cgm_1000,timed_endpoints,147364
cgm_1000,wire_length_um,737163
cgm_eco,bench_cells_per_kcycle,3991
cgm_eco,bench_latency_cycles,8
cgm_eco,bench_long_row_cells_per_kcycle,4000
cgm_eco,bench_one_cell_rows_cells_per_kcycle,4000
cgm_eco,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm_eco,bench_shared_rows_cells_per_kcycle,3999
cgm_eco,bench_shared_rows_startup_cells_per_kcycle,3985
cgm_eco,bench_short_rows_cells_per_kcycle,4000
cgm_eco,bench_virus_cells_per_kcycle,4000
cgm_eco,bench_virus_end_ns,7911
cgm_eco,bench_virus_start_ns,239
cgm_eco,cell_area_um2,17415.6
cgm_eco,core_area_um2,34705.7
cgm_eco,die_area_um2,35531.8
cgm_eco,excepted_endpoints,3774
cgm_eco,exceptions,16
cgm_eco,hold_slack_ns,0.004774
cgm_eco,max_delays_ns,1.111
cgm_eco,period_ns,1.111
cgm_eco,power_mw,67.3263
cgm_eco,setup_slack_ns,0.117282
cgm_eco,synth_cells,97391
cgm_eco,timed_endpoints,147327
cgm_eco,wire_length_um,708166
cgm_eco_1000,bench_cells_per_kcycle,3994
cgm_eco_1000,bench_latency_cycles,8
cgm_eco_1000,bench_long_row_cells_per_kcycle,4000
cgm_eco_1000,bench_one_cell_rows_cells_per_kcycle,4000
cgm_eco_1000,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm_eco_1000,bench_shared_rows_cells_per_kcycle,3999
cgm_eco_1000,bench_shared_rows_startup_cells_per_kcycle,3985
cgm_eco_1000,bench_short_rows_cells_per_kcycle,4000
cgm_eco_1000,bench_virus_cells_per_kcycle,4000
cgm_eco_1000,bench_virus_end_ns,7135
cgm_eco_1000,bench_virus_start_ns,232
cgm_eco_1000,cell_area_um2,17415.6
cgm_eco_1000,core_area_um2,34705.7
cgm_eco_1000,die_area_um2,35531.8
cgm_eco_1000,excepted_endpoints,3774
cgm_eco_1000,exceptions,16
cgm_eco_1000,hold_slack_ns,0.004774
cgm_eco_1000,max_delays_ns,1
cgm_eco_1000,period_ns,1
cgm_eco_1000,power_mw,74.7465
cgm_eco_1000,setup_slack_ns,0.044601
cgm_eco_1000,synth_cells,97391
cgm_eco_1000,timed_endpoints,147327
cgm_eco_1000,wire_length_um,708166
cgm_metal,bench_cells_per_kcycle,3991
cgm_metal,bench_latency_cycles,8
cgm_metal,bench_long_row_cells_per_kcycle,4000
cgm_metal,bench_one_cell_rows_cells_per_kcycle,4000
cgm_metal,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm_metal,bench_shared_rows_cells_per_kcycle,3999
cgm_metal,bench_shared_rows_startup_cells_per_kcycle,3985
cgm_metal,bench_short_rows_cells_per_kcycle,4000
cgm_metal,bench_virus_cells_per_kcycle,4000
cgm_metal,bench_virus_end_ns,7911
cgm_metal,bench_virus_start_ns,239
cgm_metal,cell_area_um2,17415.6
cgm_metal,core_area_um2,34705.7
cgm_metal,die_area_um2,35531.8
cgm_metal,excepted_endpoints,3774
cgm_metal,exceptions,16
cgm_metal,hold_slack_ns,0.004774
cgm_metal,max_delays_ns,1.111
cgm_metal,period_ns,1.111
cgm_metal,power_mw,67.3266
cgm_metal,setup_slack_ns,0.11856
cgm_metal,synth_cells,92133
cgm_metal,timed_endpoints,147327
cgm_metal,wire_length_um,708496
cgm_metal_1000,bench_cells_per_kcycle,3994
cgm_metal_1000,bench_latency_cycles,8
cgm_metal_1000,bench_long_row_cells_per_kcycle,4000
cgm_metal_1000,bench_one_cell_rows_cells_per_kcycle,4000
cgm_metal_1000,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm_metal_1000,bench_shared_rows_cells_per_kcycle,3999
cgm_metal_1000,bench_shared_rows_startup_cells_per_kcycle,3985
cgm_metal_1000,bench_short_rows_cells_per_kcycle,4000
cgm_metal_1000,bench_virus_cells_per_kcycle,4000
cgm_metal_1000,bench_virus_end_ns,7135
cgm_metal_1000,bench_virus_start_ns,232
cgm_metal_1000,cell_area_um2,17415.6
cgm_metal_1000,core_area_um2,34705.7
cgm_metal_1000,die_area_um2,35531.8
cgm_metal_1000,excepted_endpoints,3774
cgm_metal_1000,exceptions,16
cgm_metal_1000,hold_slack_ns,0.004774
cgm_metal_1000,max_delays_ns,1
cgm_metal_1000,period_ns,1
cgm_metal_1000,power_mw,74.7469
cgm_metal_1000,setup_slack_ns,0.044543
cgm_metal_1000,synth_cells,92133
cgm_metal_1000,timed_endpoints,147327
cgm_metal_1000,wire_length_um,708496
