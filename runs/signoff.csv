name,figure,value
fde_stream,bench_block_cycles,2112
fde_stream,cell_area_um2,677306
fde_stream,core_area_um2,2.18862e+06
fde_stream,die_area_um2,2.21404e+06
fde_stream,excepted_endpoints,262
fde_stream,exceptions,13
fde_stream,hold_slack_ns,0.031328
fde_stream,max_delays_ns,7.272
fde_stream,period_ns,7.272
fde_stream,power_mw,40.2891
fde_stream,setup_slack_ns,0.356141
fde_stream,synth_cells,37817
fde_stream,timed_endpoints,20679
fde_stream,wire_length_um,1.79027e+06
jarrah_chip,bench_block_cycles,2112
jarrah_chip,cell_area_um2,499871
jarrah_chip,core_area_um2,1.0786e+07
jarrah_chip,die_area_um2,1.59753e+07
jarrah_chip,excepted_endpoints,6188
jarrah_chip,exceptions,23
jarrah_chip,hold_slack_ns,0.012137
jarrah_chip,max_delays_ns,47
jarrah_chip,multicycles,-1
jarrah_chip,period_ns,7.272
jarrah_chip,power_mw,223.54
jarrah_chip,setup_slack_ns,0.108864
jarrah_chip,synth_cells,29288
jarrah_chip,timed_endpoints,16112
jarrah_chip,wire_length_um,1.8074e+06
jarrah_chip_eco,bench_block_cycles,2112
jarrah_chip_eco,cell_area_um2,499388
jarrah_chip_eco,core_area_um2,1.0786e+07
jarrah_chip_eco,die_area_um2,1.59753e+07
jarrah_chip_eco,excepted_endpoints,6188
jarrah_chip_eco,exceptions,23
jarrah_chip_eco,hold_slack_ns,0.052644
jarrah_chip_eco,max_delays_ns,47
jarrah_chip_eco,multicycles,-1
jarrah_chip_eco,period_ns,7.272
jarrah_chip_eco,power_mw,220.778
jarrah_chip_eco,setup_slack_ns,0.079743
jarrah_chip_eco,synth_cells,29342
jarrah_chip_eco,timed_endpoints,16112
jarrah_chip_eco,wire_length_um,1.80273e+06
jarrah_chip_metal_eco,bench_block_cycles,2112
jarrah_chip_metal_eco,cell_area_um2,499388
jarrah_chip_metal_eco,core_area_um2,1.0786e+07
jarrah_chip_metal_eco,die_area_um2,1.59753e+07
jarrah_chip_metal_eco,excepted_endpoints,6188
jarrah_chip_metal_eco,exceptions,23
jarrah_chip_metal_eco,hold_slack_ns,0.052644
jarrah_chip_metal_eco,max_delays_ns,47
jarrah_chip_metal_eco,multicycles,-1
jarrah_chip_metal_eco,period_ns,7.272
jarrah_chip_metal_eco,power_mw,220.78
jarrah_chip_metal_eco,setup_slack_ns,0.078595
jarrah_chip_metal_eco,synth_cells,29288
jarrah_chip_metal_eco,timed_endpoints,16112
jarrah_chip_metal_eco,wire_length_um,1.80325e+06
