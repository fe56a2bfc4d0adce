name,figure,value
longan_rru,bench_cycles,5278
longan_rru,bench_head_latency_cycles,11
longan_rru,bench_link_sectors_per_kcycle,2000
longan_rru,bench_slice_return_time_cycles,323
longan_rru,bench_slice_sectors_per_kcycle,1000
longan_rru,cell_area_um2,5211.8
longan_rru,core_area_um2,199892
longan_rru,die_area_um2,199892
longan_rru,excepted_endpoints,316
longan_rru,exceptions,10
longan_rru,hold_slack_ns,0.005723
longan_rru,max_delays_ns,1
longan_rru,period_ns,1
longan_rru,power_mw,228.283
longan_rru,setup_slack_ns,0.017694
longan_rru,synth_cells,13313
longan_rru,timed_endpoints,40562
longan_rru,wire_length_um,736771
longan_rru_eco,bench_cycles,5278
longan_rru_eco,bench_head_latency_cycles,10
longan_rru_eco,bench_link_sectors_per_kcycle,2000
longan_rru_eco,bench_slice_return_time_cycles,293
longan_rru_eco,bench_slice_sectors_per_kcycle,1000
longan_rru_eco,bench_stride_head_latency_cycles,22
longan_rru_eco,bench_stride_sectors_per_kcycle,1000
longan_rru_eco,cell_area_um2,5211.8
longan_rru_eco,core_area_um2,199892
longan_rru_eco,die_area_um2,199892
longan_rru_eco,excepted_endpoints,316
longan_rru_eco,exceptions,10
longan_rru_eco,hold_slack_ns,0.005587
longan_rru_eco,max_delays_ns,1
longan_rru_eco,period_ns,1
longan_rru_eco,power_mw,228.612
longan_rru_eco,setup_slack_ns,0.017694
longan_rru_eco,synth_cells,13313
longan_rru_eco,timed_endpoints,40562
longan_rru_eco,wire_length_um,736771
longan_rru_metal_eco,bench_cycles,5278
longan_rru_metal_eco,bench_head_latency_cycles,10
longan_rru_metal_eco,bench_link_sectors_per_kcycle,2000
longan_rru_metal_eco,bench_slice_return_time_cycles,293
longan_rru_metal_eco,bench_slice_sectors_per_kcycle,1000
longan_rru_metal_eco,bench_stride_head_latency_cycles,22
longan_rru_metal_eco,bench_stride_sectors_per_kcycle,1000
longan_rru_metal_eco,cell_area_um2,5211.8
longan_rru_metal_eco,core_area_um2,199892
longan_rru_metal_eco,die_area_um2,199892
longan_rru_metal_eco,excepted_endpoints,316
longan_rru_metal_eco,exceptions,10
longan_rru_metal_eco,hold_slack_ns,0.00559
longan_rru_metal_eco,max_delays_ns,1
longan_rru_metal_eco,period_ns,1
longan_rru_metal_eco,power_mw,228.613
longan_rru_metal_eco,setup_slack_ns,0.016353
longan_rru_metal_eco,synth_cells,13325
longan_rru_metal_eco,timed_endpoints,40568
longan_rru_metal_eco,wire_length_um,737182
rru_slice,bench_cycles,5278
rru_slice,bench_head_latency_cycles,11
rru_slice,bench_link_sectors_per_kcycle,2000
rru_slice,bench_slice_return_time_cycles,323
rru_slice,bench_slice_sectors_per_kcycle,1000
rru_slice,cell_area_um2,4779.48
rru_slice,core_area_um2,20433
rru_slice,die_area_um2,20433
rru_slice,excepted_endpoints,0
rru_slice,exceptions,2
rru_slice,hold_slack_ns,0.004953
rru_slice,period_ns,1
rru_slice,power_mw,24.5719
rru_slice,setup_slack_ns,0.007542
rru_slice,synth_cells,21595
rru_slice,timed_endpoints,29836
rru_slice,wire_length_um,345141
rru_slice_eco,bench_cycles,5278
rru_slice_eco,bench_head_latency_cycles,10
rru_slice_eco,bench_link_sectors_per_kcycle,2000
rru_slice_eco,bench_slice_return_time_cycles,293
rru_slice_eco,bench_slice_sectors_per_kcycle,1000
rru_slice_eco,bench_stride_head_latency_cycles,22
rru_slice_eco,bench_stride_sectors_per_kcycle,1000
rru_slice_eco,cell_area_um2,4783.77
rru_slice_eco,core_area_um2,20433
rru_slice_eco,die_area_um2,20433
rru_slice_eco,excepted_endpoints,0
rru_slice_eco,exceptions,2
rru_slice_eco,hold_slack_ns,0.003881
rru_slice_eco,period_ns,1
rru_slice_eco,power_mw,24.6126
rru_slice_eco,setup_slack_ns,0.012134
rru_slice_eco,synth_cells,21606
rru_slice_eco,timed_endpoints,29836
rru_slice_eco,wire_length_um,345816
