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
icic_top,cell_area_um2,5981.17
icic_top,core_area_um2,100254
icic_top,die_area_um2,100527
icic_top,excepted_endpoints,0
icic_top,exceptions,4
icic_top,hold_slack_ns,0.001198
icic_top,period_ns,0.714
icic_top,power_mw,731.091
icic_top,setup_slack_ns,0.006756
icic_top,synth_cells,20423
icic_top,timed_endpoints,50698
icic_top,wire_length_um,817604
icic_top_qam64,bench_symbols_per_cycle,8
icic_top_qam64,cell_area_um2,5867.4
icic_top_qam64,core_area_um2,100254
icic_top_qam64,die_area_um2,100527
icic_top_qam64,excepted_endpoints,0
icic_top_qam64,exceptions,4
icic_top_qam64,hold_slack_ns,0.005364
icic_top_qam64,period_ns,0.714
icic_top_qam64,power_mw,766.447
icic_top_qam64,setup_slack_ns,0.012313
icic_top_qam64,synth_cells,20445
icic_top_qam64,timed_endpoints,51082
icic_top_qam64,wire_length_um,807350
