name,figure,value
bop_engine,bench_segment_cycles,516
bop_engine,bench_table_load_cycles,818
bop_engine,bench_workload_end_ns,10688
bop_engine,bench_workload_start_ns,696
bop_engine,cell_area_um2,3255.16
bop_engine,core_area_um2,21602.2
bop_engine,die_area_um2,22250.4
bop_engine,excepted_endpoints,762
bop_engine,exceptions,14
bop_engine,hold_slack_ns,0.008614
bop_engine,max_delays_ns,6.25
bop_engine,multicycles,5
bop_engine,period_ns,1.25
bop_engine,power_mw,45.3931
bop_engine,setup_slack_ns,0.083778
bop_engine,synth_cells,19515
bop_engine,timed_endpoints,22810
bop_engine,wire_length_um,218894
