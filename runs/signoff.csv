name,figure,value
raq_slice,bench_egress_gbps,230.2
raq_slice,bench_first_line_latency_cycles,13
raq_slice,bench_idle_end_ns,51989.9
raq_slice,bench_idle_start_ns,49209.9
raq_slice,bench_ingress_gbps,230.4
raq_slice,bench_load_end_ns,48027.8
raq_slice,bench_load_start_ns,3547.8
raq_slice,cell_area_um2,7001.45
raq_slice,core_area_um2,18467.6
raq_slice,die_area_um2,18764.5
raq_slice,excepted_endpoints,0
raq_slice,exceptions,2
raq_slice,hold_slack_ns,0.005318
raq_slice,period_ns,1.111
raq_slice,power_mw,21.5972
raq_slice,setup_slack_ns,0.015208
raq_slice,synth_cells,41733
raq_slice,timed_endpoints,32912
raq_slice,wire_length_um,345083
raq_slice_eco,bench_egress_gbps,230.2
raq_slice_eco,bench_first_line_latency_cycles,13
raq_slice_eco,bench_idle_end_ns,51989.9
raq_slice_eco,bench_idle_start_ns,49209.9
raq_slice_eco,bench_ingress_gbps,230.4
raq_slice_eco,bench_load_end_ns,48027.8
raq_slice_eco,bench_load_start_ns,3547.8
raq_slice_eco,cell_area_um2,7178.81
raq_slice_eco,core_area_um2,18467.6
raq_slice_eco,die_area_um2,18764.5
raq_slice_eco,excepted_endpoints,0
raq_slice_eco,exceptions,2
raq_slice_eco,hold_slack_ns,0.007015
raq_slice_eco,period_ns,1.111
raq_slice_eco,power_mw,21.747
raq_slice_eco,setup_slack_ns,0.01181
raq_slice_eco,synth_cells,47389
raq_slice_eco,timed_endpoints,32912
raq_slice_eco,wire_length_um,346297
raq_top,bench_egress_gbps,230.2
raq_top,bench_first_line_latency_cycles,13
raq_top,bench_idle_end_ns,51989.9
raq_top,bench_idle_start_ns,49209.9
raq_top,bench_ingress_gbps,230.4
raq_top,bench_load_end_ns,48027.8
raq_top,bench_load_start_ns,3547.8
raq_top,cell_area_um2,4328.7
raq_top,core_area_um2,92411.4
raq_top,die_area_um2,92743.7
raq_top,excepted_endpoints,2412
raq_top,exceptions,8
raq_top,hold_slack_ns,0.007899
raq_top,max_delays_ns,1.111
raq_top,period_ns,1.111
raq_top,power_mw,103.491
raq_top,setup_slack_ns,0.010856
raq_top,synth_cells,20653
raq_top,timed_endpoints,25820
raq_top,wire_length_um,489628
