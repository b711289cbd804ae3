name,figure,value
icic_carrier,bench_latency_cycles,12
icic_carrier,cell_area_um2,10461.3
icic_carrier,core_area_um2,19757.2
icic_carrier,die_area_um2,20384.9
icic_carrier,excepted_endpoints,0
icic_carrier,exceptions,2
icic_carrier,hold_slack_ns,0.005062
icic_carrier,period_ns,0.714
icic_carrier,power_mw,127.876
icic_carrier,setup_slack_ns,0.013828
icic_carrier,synth_cells,62729
icic_carrier,timed_endpoints,50614
icic_carrier,wire_length_um,449667
icic_carrier_c1,bench_latency_cycles,12
icic_carrier_c1,cell_area_um2,12058.7
icic_carrier_c1,core_area_um2,19757.2
icic_carrier_c1,die_area_um2,20384.9
icic_carrier_c1,excepted_endpoints,0
icic_carrier_c1,exceptions,2
icic_carrier_c1,hold_slack_ns,0.00547
icic_carrier_c1,period_ns,0.714
icic_carrier_c1,power_mw,137.409
icic_carrier_c1,setup_slack_ns,0.012273
icic_carrier_c1,synth_cells,75829
icic_carrier_c1,timed_endpoints,52118
icic_carrier_c1,wire_length_um,564714
icic_carrier_qam64,bench_latency_cycles,12
icic_carrier_qam64,cell_area_um2,12058.7
icic_carrier_qam64,core_area_um2,19757.2
icic_carrier_qam64,die_area_um2,20384.9
icic_carrier_qam64,excepted_endpoints,0
icic_carrier_qam64,exceptions,2
icic_carrier_qam64,hold_slack_ns,0.005469
icic_carrier_qam64,period_ns,0.714
icic_carrier_qam64,power_mw,137.407
icic_carrier_qam64,setup_slack_ns,0.01504
icic_carrier_qam64,synth_cells,74234
icic_carrier_qam64,timed_endpoints,52118
icic_carrier_qam64,wire_length_um,564661
icic_top,bench_symbols_per_cycle,8
icic_top,cell_area_um2,5902.57
icic_top,core_area_um2,100254
icic_top,die_area_um2,100527
icic_top,excepted_endpoints,0
icic_top,exceptions,5
icic_top,hold_slack_ns,0.006042
icic_top,period_ns,0.714
icic_top,power_mw,730.933
icic_top,setup_slack_ns,0.013841
icic_top,synth_cells,20450
icic_top,timed_endpoints,50794
icic_top,wire_length_um,808158
icic_top_c1,bench_symbols_per_cycle,8
icic_top_c1,cell_area_um2,5902.48
icic_top_c1,core_area_um2,100254
icic_top_c1,die_area_um2,100527
icic_top_c1,excepted_endpoints,0
icic_top_c1,exceptions,5
icic_top_c1,hold_slack_ns,0.005207
icic_top_c1,period_ns,0.714
icic_top_c1,power_mw,767.607
icic_top_c1,setup_slack_ns,0.026679
icic_top_c1,synth_cells,20490
icic_top_c1,timed_endpoints,51178
icic_top_c1,wire_length_um,825756
icic_top_qam64,bench_symbols_per_cycle,8
icic_top_qam64,cell_area_um2,5902.48
icic_top_qam64,core_area_um2,100254
icic_top_qam64,die_area_um2,100527
icic_top_qam64,excepted_endpoints,0
icic_top_qam64,exceptions,5
icic_top_qam64,hold_slack_ns,0.005208
icic_top_qam64,period_ns,0.714
icic_top_qam64,power_mw,767.598
icic_top_qam64,setup_slack_ns,0.028397
icic_top_qam64,synth_cells,20635
icic_top_qam64,timed_endpoints,51178
icic_top_qam64,wire_length_um,825334
