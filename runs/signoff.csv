name,figure,value
icic_carrier,bench_latency_cycles,12
icic_carrier,cell_area_um2,10514.6
icic_carrier,core_area_um2,20536.1
icic_carrier,die_area_um2,21177.2
icic_carrier,excepted_endpoints,0
icic_carrier,exceptions,2
icic_carrier,hold_slack_ns,0.007344
icic_carrier,period_ns,0.714
icic_carrier,power_mw,128.631
icic_carrier,setup_slack_ns,0.015999
icic_carrier,synth_cells,62729
icic_carrier,timed_endpoints,50614
icic_carrier,wire_length_um,452062
icic_carrier_qam64,bench_latency_cycles,12
icic_carrier_qam64,cell_area_um2,11964.6
icic_carrier_qam64,core_area_um2,20536.1
icic_carrier_qam64,die_area_um2,21177.2
icic_carrier_qam64,excepted_endpoints,0
icic_carrier_qam64,exceptions,2
icic_carrier_qam64,hold_slack_ns,0.002108
icic_carrier_qam64,period_ns,0.714
icic_carrier_qam64,power_mw,136.663
icic_carrier_qam64,setup_slack_ns,0.017647
icic_carrier_qam64,synth_cells,74234
icic_carrier_qam64,timed_endpoints,52118
icic_carrier_qam64,wire_length_um,550740
icic_top,bench_symbols_per_cycle,8
icic_top,cell_area_um2,6551.97
icic_top,core_area_um2,103765
icic_top,die_area_um2,104041
icic_top,excepted_endpoints,0
icic_top,exceptions,4
icic_top,hold_slack_ns,0.00595
icic_top,period_ns,0.714
icic_top,power_mw,734.916
icic_top,setup_slack_ns,0.002926
icic_top,synth_cells,20423
icic_top,timed_endpoints,50698
icic_top,wire_length_um,929955
icic_top_qam64,bench_symbols_per_cycle,8
icic_top_qam64,cell_area_um2,6683.02
icic_top_qam64,core_area_um2,103765
icic_top_qam64,die_area_um2,104041
icic_top_qam64,excepted_endpoints,0
icic_top_qam64,exceptions,4
icic_top_qam64,hold_slack_ns,0.0127
icic_top_qam64,period_ns,0.714
icic_top_qam64,power_mw,765.297
icic_top_qam64,setup_slack_ns,0.009128
icic_top_qam64,synth_cells,20445
icic_top_qam64,timed_endpoints,51082
icic_top_qam64,wire_length_um,856526
