name,figure,value
longan_rru,bench_cycles,5278
longan_rru,bench_head_latency_cycles,11
longan_rru,bench_link_sectors_per_kcycle,2000
longan_rru,bench_slice_return_time_cycles,323
longan_rru,bench_slice_sectors_per_kcycle,1000
longan_rru,cell_area_um2,5151.64
longan_rru,core_area_um2,199892
longan_rru,die_area_um2,199892
longan_rru,excepted_endpoints,316
longan_rru,exceptions,10
longan_rru,hold_slack_ns,0.007334
longan_rru,max_delays_ns,1
longan_rru,period_ns,1
longan_rru,power_mw,205.873
longan_rru,setup_slack_ns,0.009203
longan_rru,synth_cells,14425
longan_rru,timed_endpoints,41042
longan_rru,wire_length_um,829028
longan_rru_eco,bench_cycles,5278
longan_rru_eco,bench_head_latency_cycles,10
longan_rru_eco,bench_link_sectors_per_kcycle,2000
longan_rru_eco,bench_slice_return_time_cycles,293
longan_rru_eco,bench_slice_sectors_per_kcycle,1000
longan_rru_eco,bench_stride_head_latency_cycles,22
longan_rru_eco,bench_stride_sectors_per_kcycle,1000
longan_rru_eco,cell_area_um2,5151.64
longan_rru_eco,core_area_um2,199892
longan_rru_eco,die_area_um2,199892
longan_rru_eco,excepted_endpoints,316
longan_rru_eco,exceptions,10
longan_rru_eco,hold_slack_ns,0.007733
longan_rru_eco,max_delays_ns,1
longan_rru_eco,period_ns,1
longan_rru_eco,power_mw,206.76
longan_rru_eco,setup_slack_ns,0.009203
longan_rru_eco,synth_cells,14425
longan_rru_eco,timed_endpoints,41042
longan_rru_eco,wire_length_um,829028
longan_rru_metal_eco,bench_cycles,5278
longan_rru_metal_eco,bench_head_latency_cycles,10
longan_rru_metal_eco,bench_link_sectors_per_kcycle,2000
longan_rru_metal_eco,bench_slice_return_time_cycles,293
longan_rru_metal_eco,bench_slice_sectors_per_kcycle,1000
longan_rru_metal_eco,bench_stride_head_latency_cycles,22
longan_rru_metal_eco,bench_stride_sectors_per_kcycle,1000
longan_rru_metal_eco,cell_area_um2,5151.64
longan_rru_metal_eco,core_area_um2,199892
longan_rru_metal_eco,die_area_um2,199892
longan_rru_metal_eco,excepted_endpoints,316
longan_rru_metal_eco,exceptions,10
longan_rru_metal_eco,hold_slack_ns,0.007737
longan_rru_metal_eco,max_delays_ns,1
longan_rru_metal_eco,period_ns,1
longan_rru_metal_eco,power_mw,206.763
longan_rru_metal_eco,setup_slack_ns,0.009296
longan_rru_metal_eco,synth_cells,14360
longan_rru_metal_eco,timed_endpoints,41048
longan_rru_metal_eco,wire_length_um,829346
rru_slice,bench_cycles,5278
rru_slice,bench_head_latency_cycles,11
rru_slice,bench_link_sectors_per_kcycle,2000
rru_slice,bench_slice_return_time_cycles,323
rru_slice,bench_slice_sectors_per_kcycle,1000
rru_slice,cell_area_um2,4688.62
rru_slice,core_area_um2,20433
rru_slice,die_area_um2,20433
rru_slice,excepted_endpoints,0
rru_slice,exceptions,2
rru_slice,hold_slack_ns,0.007922
rru_slice,period_ns,1
rru_slice,power_mw,21.8639
rru_slice,setup_slack_ns,0.003296
rru_slice,synth_cells,22450
rru_slice,timed_endpoints,30044
rru_slice,wire_length_um,348299
rru_slice_eco,bench_cycles,5278
rru_slice_eco,bench_head_latency_cycles,10
rru_slice_eco,bench_link_sectors_per_kcycle,2000
rru_slice_eco,bench_slice_return_time_cycles,293
rru_slice_eco,bench_slice_sectors_per_kcycle,1000
rru_slice_eco,bench_stride_head_latency_cycles,22
rru_slice_eco,bench_stride_sectors_per_kcycle,1000
rru_slice_eco,cell_area_um2,4732.07
rru_slice_eco,core_area_um2,20433
rru_slice_eco,die_area_um2,20433
rru_slice_eco,excepted_endpoints,0
rru_slice_eco,exceptions,2
rru_slice_eco,hold_slack_ns,0.000636
rru_slice_eco,period_ns,1
rru_slice_eco,power_mw,21.9744
rru_slice_eco,setup_slack_ns,0.00256
rru_slice_eco,synth_cells,22388
rru_slice_eco,timed_endpoints,30044
rru_slice_eco,wire_length_um,351290
