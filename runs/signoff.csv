name,figure,value
icic_carrier,bench_latency_cycles,12
icic_carrier,cell_area_um2,10551.2
icic_carrier,core_area_um2,20961
icic_carrier,die_area_um2,21609.3
icic_carrier,excepted_endpoints,0
icic_carrier,exceptions,2
icic_carrier,hold_slack_ns,0.006817
icic_carrier,period_ns,0.714
icic_carrier,power_mw,128.694
icic_carrier,setup_slack_ns,0.009589
icic_carrier,synth_cells,62729
icic_carrier,timed_endpoints,50614
icic_carrier,wire_length_um,456678
