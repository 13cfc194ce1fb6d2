name,figure,value
cgm,bench_cells_per_kcycle,3991
cgm,bench_latency_cycles,8
cgm,bench_long_row_cells_per_kcycle,4000
cgm,bench_one_cell_rows_cells_per_kcycle,4000
cgm,bench_recovered_one_cell_rows_cells_per_kcycle,4000
cgm,bench_shared_rows_cells_per_kcycle,3999
cgm,bench_shared_rows_startup_cells_per_kcycle,3985
cgm,bench_short_rows_cells_per_kcycle,4000
cgm,bench_virus_cells_per_kcycle,4000
cgm,bench_virus_end_ns,7911
cgm,bench_virus_start_ns,239
cgm,cell_area_um2,17229.1
cgm,core_area_um2,34705.7
cgm,die_area_um2,35531.8
cgm,excepted_endpoints,3774
cgm,exceptions,16
cgm,hold_slack_ns,0.004743
cgm,max_delays_ns,1.111
cgm,period_ns,1.111
cgm,power_mw,66.2204
cgm,setup_slack_ns,0.05323
cgm,synth_cells,89922
cgm,timed_endpoints,147327
cgm,wire_length_um,719457
