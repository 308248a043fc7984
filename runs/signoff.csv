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
bop_engine_1ghz,bench_segment_cycles,516
bop_engine_1ghz,bench_table_load_cycles,818
bop_engine_1ghz,bench_workload_end_ns,8577
bop_engine_1ghz,bench_workload_start_ns,596
bop_engine_1ghz,cell_area_um2,3335.48
bop_engine_1ghz,core_area_um2,21602.2
bop_engine_1ghz,die_area_um2,22250.4
bop_engine_1ghz,excepted_endpoints,772
bop_engine_1ghz,exceptions,14
bop_engine_1ghz,hold_slack_ns,0.008773
bop_engine_1ghz,max_delays_ns,6
bop_engine_1ghz,multicycles,7
bop_engine_1ghz,period_ns,1
bop_engine_1ghz,power_mw,56.4553
bop_engine_1ghz,setup_slack_ns,0.122728
bop_engine_1ghz,synth_cells,19999
bop_engine_1ghz,timed_endpoints,22835
bop_engine_1ghz,wire_length_um,228839
bop_engine_1ghz_spares,bench_segment_cycles,516
bop_engine_1ghz_spares,bench_table_load_cycles,818
bop_engine_1ghz_spares,bench_workload_end_ns,8577
bop_engine_1ghz_spares,bench_workload_start_ns,596
bop_engine_1ghz_spares,cell_area_um2,3392.01
bop_engine_1ghz_spares,core_area_um2,21602.2
bop_engine_1ghz_spares,die_area_um2,22250.4
bop_engine_1ghz_spares,excepted_endpoints,772
bop_engine_1ghz_spares,exceptions,14
bop_engine_1ghz_spares,hold_slack_ns,0.005847
bop_engine_1ghz_spares,max_delays_ns,6
bop_engine_1ghz_spares,multicycles,7
bop_engine_1ghz_spares,period_ns,1
bop_engine_1ghz_spares,power_mw,56.3983
bop_engine_1ghz_spares,setup_slack_ns,0.077207
bop_engine_1ghz_spares,synth_cells,19999
bop_engine_1ghz_spares,timed_endpoints,22835
bop_engine_1ghz_spares,wire_length_um,227092
bop_engine_1ghz_table_cut,bench_segment_cycles,516
bop_engine_1ghz_table_cut,bench_table_load_cycles,818
bop_engine_1ghz_table_cut,bench_workload_end_ns,8577
bop_engine_1ghz_table_cut,bench_workload_start_ns,596
bop_engine_1ghz_table_cut,cell_area_um2,3392.01
bop_engine_1ghz_table_cut,core_area_um2,21602.2
bop_engine_1ghz_table_cut,die_area_um2,22250.4
bop_engine_1ghz_table_cut,excepted_endpoints,788
bop_engine_1ghz_table_cut,exceptions,14
bop_engine_1ghz_table_cut,hold_slack_ns,0.005853
bop_engine_1ghz_table_cut,max_delays_ns,6
bop_engine_1ghz_table_cut,multicycles,7
bop_engine_1ghz_table_cut,period_ns,1
bop_engine_1ghz_table_cut,power_mw,56.4028
bop_engine_1ghz_table_cut,setup_slack_ns,0.077001
bop_engine_1ghz_table_cut,synth_cells,19908
bop_engine_1ghz_table_cut,timed_endpoints,22852
bop_engine_1ghz_table_cut,wire_length_um,228399
bop_engine_bad_index,bench_segment_cycles,516
bop_engine_bad_index,bench_table_load_cycles,818
bop_engine_bad_index,bench_workload_end_ns,10688
bop_engine_bad_index,bench_workload_start_ns,696
bop_engine_bad_index,cell_area_um2,3259.21
bop_engine_bad_index,core_area_um2,21602.2
bop_engine_bad_index,die_area_um2,22250.4
bop_engine_bad_index,excepted_endpoints,776
bop_engine_bad_index,exceptions,14
bop_engine_bad_index,hold_slack_ns,0.007804
bop_engine_bad_index,max_delays_ns,6.25
bop_engine_bad_index,multicycles,5
bop_engine_bad_index,period_ns,1.25
bop_engine_bad_index,power_mw,45.4014
bop_engine_bad_index,setup_slack_ns,0.066661
bop_engine_bad_index,synth_cells,19438
bop_engine_bad_index,timed_endpoints,22835
bop_engine_bad_index,wire_length_um,221142
bop_engine_compact,bench_segment_cycles,516
bop_engine_compact,bench_table_load_cycles,818
bop_engine_compact,bench_workload_end_ns,10688
bop_engine_compact,bench_workload_start_ns,696
bop_engine_compact,cell_area_um2,3377.78
bop_engine_compact,core_area_um2,18335.2
bop_engine_compact,die_area_um2,18933.6
bop_engine_compact,excepted_endpoints,792
bop_engine_compact,exceptions,14
bop_engine_compact,hold_slack_ns,0.007735
bop_engine_compact,max_delays_ns,6.25
bop_engine_compact,multicycles,5
bop_engine_compact,period_ns,1.25
bop_engine_compact,power_mw,45.7366
bop_engine_compact,setup_slack_ns,0.126627
bop_engine_compact,synth_cells,19563
bop_engine_compact,timed_endpoints,22852
bop_engine_compact,wire_length_um,233749
bop_engine_compact_1ghz,bench_segment_cycles,516
bop_engine_compact_1ghz,bench_table_load_cycles,818
bop_engine_compact_1ghz,bench_workload_end_ns,8577
bop_engine_compact_1ghz,bench_workload_start_ns,596
bop_engine_compact_1ghz,cell_area_um2,3318.86
bop_engine_compact_1ghz,core_area_um2,18335.2
bop_engine_compact_1ghz,die_area_um2,18933.6
bop_engine_compact_1ghz,excepted_endpoints,788
bop_engine_compact_1ghz,exceptions,14
bop_engine_compact_1ghz,hold_slack_ns,0.005248
bop_engine_compact_1ghz,max_delays_ns,6
bop_engine_compact_1ghz,multicycles,7
bop_engine_compact_1ghz,period_ns,1
bop_engine_compact_1ghz,power_mw,56.3505
bop_engine_compact_1ghz,setup_slack_ns,0.122847
bop_engine_compact_1ghz,synth_cells,19908
bop_engine_compact_1ghz,timed_endpoints,22852
bop_engine_compact_1ghz,wire_length_um,227695
bop_engine_compact_1ghz_low_power,bench_segment_cycles,516
bop_engine_compact_1ghz_low_power,bench_table_load_cycles,818
bop_engine_compact_1ghz_low_power,bench_workload_end_ns,8577
bop_engine_compact_1ghz_low_power,bench_workload_start_ns,596
bop_engine_compact_1ghz_low_power,cell_area_um2,3278.47
bop_engine_compact_1ghz_low_power,core_area_um2,18335.2
bop_engine_compact_1ghz_low_power,die_area_um2,18933.6
bop_engine_compact_1ghz_low_power,excepted_endpoints,790
bop_engine_compact_1ghz_low_power,exceptions,14
bop_engine_compact_1ghz_low_power,hold_slack_ns,0.006474
bop_engine_compact_1ghz_low_power,max_delays_ns,6
bop_engine_compact_1ghz_low_power,multicycles,7
bop_engine_compact_1ghz_low_power,period_ns,1
bop_engine_compact_1ghz_low_power,power_mw,51.1266
bop_engine_compact_1ghz_low_power,setup_slack_ns,0.074446
bop_engine_compact_1ghz_low_power,synth_cells,20200
bop_engine_compact_1ghz_low_power,timed_endpoints,22881
bop_engine_compact_1ghz_low_power,wire_length_um,225973
