name,figure,value
icic_carrier,bench_latency_cycles,12
icic_carrier,cell_area_um2,10533
icic_carrier,core_area_um2,19757.2
icic_carrier,die_area_um2,20384.9
icic_carrier,excepted_endpoints,0
icic_carrier,exceptions,2
icic_carrier,hold_slack_ns,0.006017
icic_carrier,period_ns,0.714
icic_carrier,power_mw,128.386
icic_carrier,setup_slack_ns,0.013643
icic_carrier,synth_cells,62729
icic_carrier,timed_endpoints,50614
icic_carrier,wire_length_um,450611
icic_carrier_c1,bench_latency_cycles,12
icic_carrier_c1,cell_area_um2,12137.9
icic_carrier_c1,core_area_um2,19757.2
icic_carrier_c1,die_area_um2,20384.9
icic_carrier_c1,excepted_endpoints,0
icic_carrier_c1,exceptions,2
icic_carrier_c1,hold_slack_ns,0.003289
icic_carrier_c1,period_ns,0.714
icic_carrier_c1,power_mw,138.024
icic_carrier_c1,setup_slack_ns,0.013461
icic_carrier_c1,synth_cells,75829
icic_carrier_c1,timed_endpoints,52118
icic_carrier_c1,wire_length_um,563724
icic_carrier_qam64,bench_latency_cycles,12
icic_carrier_qam64,cell_area_um2,12137.9
icic_carrier_qam64,core_area_um2,19757.2
icic_carrier_qam64,die_area_um2,20384.9
icic_carrier_qam64,excepted_endpoints,0
icic_carrier_qam64,exceptions,2
icic_carrier_qam64,hold_slack_ns,0.003289
icic_carrier_qam64,period_ns,0.714
icic_carrier_qam64,power_mw,138.022
icic_carrier_qam64,setup_slack_ns,0.015103
icic_carrier_qam64,synth_cells,74234
icic_carrier_qam64,timed_endpoints,52118
icic_carrier_qam64,wire_length_um,563681
icic_top,bench_symbols_per_cycle,8
icic_top,cell_area_um2,6851.01
icic_top,core_area_um2,100254
icic_top,die_area_um2,100527
icic_top,excepted_endpoints,0
icic_top,exceptions,4
icic_top,hold_slack_ns,0.007934
icic_top,period_ns,0.714
icic_top,power_mw,732.446
icic_top,setup_slack_ns,0.022441
icic_top,synth_cells,20423
icic_top,timed_endpoints,50698
icic_top,wire_length_um,844629
icic_top_c1,bench_symbols_per_cycle,8
icic_top_c1,cell_area_um2,6142.39
icic_top_c1,core_area_um2,100254
icic_top_c1,die_area_um2,100527
icic_top_c1,excepted_endpoints,0
icic_top_c1,exceptions,4
icic_top_c1,hold_slack_ns,0.013665
icic_top_c1,period_ns,0.714
icic_top_c1,power_mw,770.455
icic_top_c1,setup_slack_ns,0.019665
icic_top_c1,synth_cells,20427
icic_top_c1,timed_endpoints,51082
icic_top_c1,wire_length_um,821211
icic_top_qam64,bench_symbols_per_cycle,8
icic_top_qam64,cell_area_um2,6142.39
icic_top_qam64,core_area_um2,100254
icic_top_qam64,die_area_um2,100527
icic_top_qam64,excepted_endpoints,0
icic_top_qam64,exceptions,4
icic_top_qam64,hold_slack_ns,0.013665
icic_top_qam64,period_ns,0.714
icic_top_qam64,power_mw,770.441
icic_top_qam64,setup_slack_ns,0.022219
icic_top_qam64,synth_cells,20445
icic_top_qam64,timed_endpoints,51082
icic_top_qam64,wire_length_um,820666
