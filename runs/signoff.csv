name,figure,value
transpose_buffer,bench_fault_cycles,5
transpose_buffer,bench_fill_cycles_1_fields,64
transpose_buffer,bench_fill_cycles_2_fields,64
transpose_buffer,bench_fill_cycles_5_fields,160
transpose_buffer,bench_fill_cycles_6_fields,192
transpose_buffer,bench_load_cycles,128
transpose_buffer,bench_load_cycles_1_fields,64
transpose_buffer,bench_load_cycles_2_fields,64
transpose_buffer,bench_load_cycles_5_fields,160
transpose_buffer,bench_load_cycles_6_fields,192
transpose_buffer,bench_unaligned_load_cycles,129
transpose_buffer,cell_area_um2,3103.02
transpose_buffer,core_area_um2,51333.6
transpose_buffer,die_area_um2,52559.3
transpose_buffer,excepted_endpoints,366
transpose_buffer,exceptions,21
transpose_buffer,hold_slack_ns,0.002594
transpose_buffer,max_delays_ns,0.9
transpose_buffer,period_ns,0.909
transpose_buffer,power_mw,225.468
transpose_buffer,setup_slack_ns,0.004159
transpose_buffer,synth_cells,18485
transpose_buffer,timed_endpoints,32829
transpose_buffer,wire_length_um,262435
transpose_partition,bench_fault_cycles,5
transpose_partition,bench_fill_cycles_1_fields,64
transpose_partition,bench_fill_cycles_2_fields,64
transpose_partition,bench_fill_cycles_5_fields,160
transpose_partition,bench_fill_cycles_6_fields,192
transpose_partition,bench_load_cycles,128
transpose_partition,bench_load_cycles_1_fields,64
transpose_partition,bench_load_cycles_2_fields,64
transpose_partition,bench_load_cycles_5_fields,160
transpose_partition,bench_load_cycles_6_fields,192
transpose_partition,bench_unaligned_load_cycles,129
transpose_partition,cell_area_um2,3797.93
transpose_partition,core_area_um2,9370.86
transpose_partition,die_area_um2,9800.66
transpose_partition,excepted_endpoints,0
transpose_partition,exceptions,3
transpose_partition,hold_slack_ns,0
transpose_partition,period_ns,0.909
transpose_partition,power_mw,39.8695
transpose_partition,setup_slack_ns,0.005704
transpose_partition,synth_cells,28289
transpose_partition,timed_endpoints,24756
transpose_partition,wire_length_um,335277
