name,figure,value
fde_stream,bench_block_cycles,2112
fde_stream,cell_area_um2,669016
fde_stream,core_area_um2,2.06955e+06
fde_stream,die_area_um2,2.09421e+06
fde_stream,excepted_endpoints,260
fde_stream,exceptions,11
fde_stream,hold_slack_ns,-0.006775
fde_stream,max_delays_ns,7.272
fde_stream,period_ns,7.272
fde_stream,power_mw,28.0476
fde_stream,setup_slack_ns,0.294686
fde_stream,synth_cells,37708
fde_stream,timed_endpoints,20600
fde_stream,wire_length_um,1.75692e+06
jarrah_chip,bench_block_cycles,2112
jarrah_chip,cell_area_um2,485777
jarrah_chip,core_area_um2,1.02415e+07
jarrah_chip,die_area_um2,1.5318e+07
jarrah_chip,excepted_endpoints,3288
jarrah_chip,exceptions,20
jarrah_chip,hold_slack_ns,-1.38241
jarrah_chip,max_delays_ns,7
jarrah_chip,multicycles,-1
jarrah_chip,period_ns,7.272
jarrah_chip,power_mw,174.005
jarrah_chip,setup_slack_ns,-2.28451
jarrah_chip,synth_cells,29051
jarrah_chip,timed_endpoints,13130
jarrah_chip,wire_length_um,1.69835e+06
