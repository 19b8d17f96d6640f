name,figure,value
rbp,bench_burst_buffers_per_cycle,2
rbp,bench_consume_latency_cycles,10
rbp,bench_cycles,9206
rbp,bench_refill_descriptors_per_cycle,1.327
rbp,bench_sustained_buffers_per_cycle,1.131
rbp,bench_sustained_end_ns,5032.5
rbp,bench_sustained_miss_share,0.254
rbp,bench_sustained_start_ns,3032.5
rbp,bench_sustained_translation_latency_cycles,200.9
rbp,cell_area_um2,3143.8
rbp,core_area_um2,147153
rbp,die_area_um2,147457
rbp,excepted_endpoints,48
rbp,exceptions,11
rbp,hold_slack_ns,0.007251
rbp,max_delays_ns,3.87933
rbp,period_ns,1
rbp,power_mw,160.529
rbp,setup_slack_ns,0.014123
rbp,synth_cells,14399
rbp,timed_endpoints,20458
rbp,wire_length_um,410626
rbp_eco,bench_burst_buffers_per_cycle,2
rbp_eco,bench_consume_latency_cycles,10
rbp_eco,bench_cycles,9206
rbp_eco,bench_refill_descriptors_per_cycle,1.327
rbp_eco,bench_sustained_buffers_per_cycle,1.131
rbp_eco,bench_sustained_end_ns,5032.5
rbp_eco,bench_sustained_miss_share,0.254
rbp_eco,bench_sustained_start_ns,3032.5
rbp_eco,bench_sustained_translation_latency_cycles,200.9
rbp_eco,cell_area_um2,3143.8
rbp_eco,core_area_um2,147153
rbp_eco,die_area_um2,147457
rbp_eco,excepted_endpoints,48
rbp_eco,exceptions,11
rbp_eco,hold_slack_ns,0.007251
rbp_eco,max_delays_ns,3.87933
rbp_eco,period_ns,1
rbp_eco,power_mw,160.561
rbp_eco,setup_slack_ns,0.014123
rbp_eco,synth_cells,14399
rbp_eco,timed_endpoints,20466
rbp_eco,wire_length_um,410626
rqs,bench_burst_buffers_per_cycle,2
rqs,bench_consume_latency_cycles,10
rqs,bench_cycles,9206
rqs,bench_refill_descriptors_per_cycle,1.327
rqs,bench_sustained_buffers_per_cycle,1.131
rqs,bench_sustained_end_ns,5032.5
rqs,bench_sustained_miss_share,0.254
rqs,bench_sustained_start_ns,3032.5
rqs,bench_sustained_translation_latency_cycles,200.9
rqs,cell_area_um2,6574.41
rqs,core_area_um2,24646.3
rqs,die_area_um2,24716.5
rqs,excepted_endpoints,14652
rqs,exceptions,12
rqs,hold_slack_ns,0.005131
rqs,max_delays_ns,1
rqs,period_ns,1
rqs,power_mw,28.5496
rqs,setup_slack_ns,0.005208
rqs,synth_cells,40223
rqs,timed_endpoints,32156
rqs,wire_length_um,390200
rqs_eco,bench_burst_buffers_per_cycle,2
rqs_eco,bench_consume_latency_cycles,10
rqs_eco,bench_cycles,9206
rqs_eco,bench_refill_descriptors_per_cycle,1.327
rqs_eco,bench_sustained_buffers_per_cycle,1.131
rqs_eco,bench_sustained_end_ns,5032.5
rqs_eco,bench_sustained_miss_share,0.254
rqs_eco,bench_sustained_start_ns,3032.5
rqs_eco,bench_sustained_translation_latency_cycles,200.9
rqs_eco,cell_area_um2,6587.32
rqs_eco,core_area_um2,24646.3
rqs_eco,die_area_um2,24716.5
rqs_eco,eco_instances_changed,142
rqs_eco,eco_registers_added,9
rqs_eco,excepted_endpoints,14660
rqs_eco,exceptions,12
rqs_eco,hold_slack_ns,0.005131
rqs_eco,max_delays_ns,1
rqs_eco,period_ns,1
rqs_eco,power_mw,28.5576
rqs_eco,setup_slack_ns,0.00557
rqs_eco,synth_cells,39991
rqs_eco,timed_endpoints,32192
rqs_eco,wire_length_um,395088
xta,bench_burst_buffers_per_cycle,2
xta,bench_consume_latency_cycles,10
xta,bench_cycles,9206
xta,bench_refill_descriptors_per_cycle,1.327
xta,bench_sustained_buffers_per_cycle,1.131
xta,bench_sustained_end_ns,5032.5
xta,bench_sustained_miss_share,0.254
xta,bench_sustained_start_ns,3032.5
xta,bench_sustained_translation_latency_cycles,200.9
xta,cell_area_um2,9390.89
xta,core_area_um2,25703.8
xta,die_area_um2,25850.7
xta,excepted_endpoints,328
xta,exceptions,12
xta,hold_slack_ns,0.005146
xta,max_delays_ns,1
xta,period_ns,1
xta,power_mw,41.3848
xta,setup_slack_ns,0.004389
xta,synth_cells,55311
xta,timed_endpoints,51002
xta,wire_length_um,588787
xta_eco,bench_burst_buffers_per_cycle,2
xta_eco,bench_consume_latency_cycles,10
xta_eco,bench_cycles,9206
xta_eco,bench_refill_descriptors_per_cycle,1.327
xta_eco,bench_sustained_buffers_per_cycle,1.131
xta_eco,bench_sustained_end_ns,5032.5
xta_eco,bench_sustained_miss_share,0.254
xta_eco,bench_sustained_start_ns,3032.5
xta_eco,bench_sustained_translation_latency_cycles,200.9
xta_eco,cell_area_um2,9390.89
xta_eco,core_area_um2,25703.8
xta_eco,die_area_um2,25850.7
xta_eco,excepted_endpoints,328
xta_eco,exceptions,12
xta_eco,hold_slack_ns,0.005146
xta_eco,max_delays_ns,1
xta_eco,period_ns,1
xta_eco,power_mw,41.3848
xta_eco,setup_slack_ns,0.004389
xta_eco,synth_cells,55311
xta_eco,timed_endpoints,51002
xta_eco,wire_length_um,588787
