name,figure,value
lionfish_cac,bench_busy_from_ns,9064
lionfish_cac,bench_busy_to_ns,18737
lionfish_cac,bench_cycles,44515
lionfish_cac,bench_idle_from_ns,10228
lionfish_cac,bench_idle_to_ns,14000
lionfish_cac,bench_latency_r1,268
lionfish_cac,bench_latency_r2,396
lionfish_cac,bench_latency_r3,524
lionfish_cac,bench_latency_r4,652
lionfish_cac,bench_row_cycles,128
lionfish_cac,cell_area_um2,6906.47
lionfish_cac,core_area_um2,19784
lionfish_cac,die_area_um2,21036.2
lionfish_cac,excepted_endpoints,3612
lionfish_cac,exceptions,22
lionfish_cac,hold_slack_ns,0.011076
lionfish_cac,max_delays_ns,10.943
lionfish_cac,period_ns,0.943
lionfish_cac,power_mw,66.9368
lionfish_cac,setup_slack_ns,0.037474
lionfish_cac,synth_cells,42736
lionfish_cac,timed_endpoints,36976
lionfish_cac,wire_length_um,460261
lionfish_cac-eco,bench_busy_from_ns,9064
lionfish_cac-eco,bench_busy_to_ns,18737
lionfish_cac-eco,bench_cycles,44515
lionfish_cac-eco,bench_idle_from_ns,10228
lionfish_cac-eco,bench_idle_to_ns,14000
lionfish_cac-eco,bench_latency_r1,268
lionfish_cac-eco,bench_latency_r2,396
lionfish_cac-eco,bench_latency_r3,524
lionfish_cac-eco,bench_latency_r4,652
lionfish_cac-eco,bench_row_cycles,128
lionfish_cac-eco,cell_area_um2,6906.47
lionfish_cac-eco,core_area_um2,19784
lionfish_cac-eco,die_area_um2,21036.2
lionfish_cac-eco,excepted_endpoints,3612
lionfish_cac-eco,exceptions,22
lionfish_cac-eco,hold_slack_ns,0.008936
lionfish_cac-eco,max_delays_ns,10.943
lionfish_cac-eco,period_ns,0.943
lionfish_cac-eco,power_mw,66.9437
lionfish_cac-eco,setup_slack_ns,0.03767
lionfish_cac-eco,synth_cells,42820
lionfish_cac-eco,timed_endpoints,36982
lionfish_cac-eco,wire_length_um,460566
lionfish_cac-eco-g1150,bench_busy_from_ns,9064
lionfish_cac-eco-g1150,bench_busy_to_ns,17988
lionfish_cac-eco-g1150,bench_cycles,46902
lionfish_cac-eco-g1150,bench_idle_from_ns,10137
lionfish_cac-eco-g1150,bench_idle_to_ns,13617
lionfish_cac-eco-g1150,bench_latency_r1,268
lionfish_cac-eco-g1150,bench_latency_r2,396
lionfish_cac-eco-g1150,bench_latency_r3,524
lionfish_cac-eco-g1150,bench_latency_r4,652
lionfish_cac-eco-g1150,bench_row_cycles,128
lionfish_cac-eco-g1150,cell_area_um2,6939.99
lionfish_cac-eco-g1150,core_area_um2,19784
lionfish_cac-eco-g1150,die_area_um2,21036.2
lionfish_cac-eco-g1150,excepted_endpoints,3612
lionfish_cac-eco-g1150,exceptions,22
lionfish_cac-eco-g1150,hold_slack_ns,0.010848
lionfish_cac-eco-g1150,max_delays_ns,10.87
lionfish_cac-eco-g1150,period_ns,0.87
lionfish_cac-eco-g1150,power_mw,72.7255
lionfish_cac-eco-g1150,setup_slack_ns,0.023433
lionfish_cac-eco-g1150,synth_cells,43775
lionfish_cac-eco-g1150,timed_endpoints,36978
lionfish_cac-eco-g1150,wire_length_um,478460
lionfish_cac-eco-portrait,bench_busy_from_ns,9064
lionfish_cac-eco-portrait,bench_busy_to_ns,18737
lionfish_cac-eco-portrait,bench_cycles,44515
lionfish_cac-eco-portrait,bench_idle_from_ns,10228
lionfish_cac-eco-portrait,bench_idle_to_ns,14000
lionfish_cac-eco-portrait,bench_latency_r1,268
lionfish_cac-eco-portrait,bench_latency_r2,396
lionfish_cac-eco-portrait,bench_latency_r3,524
lionfish_cac-eco-portrait,bench_latency_r4,652
lionfish_cac-eco-portrait,bench_row_cycles,128
lionfish_cac-eco-portrait,cell_area_um2,6899.26
lionfish_cac-eco-portrait,core_area_um2,19764.8
lionfish_cac-eco-portrait,die_area_um2,21016.3
lionfish_cac-eco-portrait,excepted_endpoints,3612
lionfish_cac-eco-portrait,exceptions,22
lionfish_cac-eco-portrait,hold_slack_ns,0.011608
lionfish_cac-eco-portrait,max_delays_ns,10.943
lionfish_cac-eco-portrait,period_ns,0.943
lionfish_cac-eco-portrait,power_mw,66.2755
lionfish_cac-eco-portrait,setup_slack_ns,0.031641
lionfish_cac-eco-portrait,synth_cells,42798
lionfish_cac-eco-portrait,timed_endpoints,36978
lionfish_cac-eco-portrait,wire_length_um,457519
lionfish_cac-g1150,bench_busy_from_ns,9064
lionfish_cac-g1150,bench_busy_to_ns,17988
lionfish_cac-g1150,bench_cycles,46902
lionfish_cac-g1150,bench_idle_from_ns,10137
lionfish_cac-g1150,bench_idle_to_ns,13617
lionfish_cac-g1150,bench_latency_r1,268
lionfish_cac-g1150,bench_latency_r2,396
lionfish_cac-g1150,bench_latency_r3,524
lionfish_cac-g1150,bench_latency_r4,652
lionfish_cac-g1150,bench_row_cycles,128
lionfish_cac-g1150,cell_area_um2,6933.78
lionfish_cac-g1150,core_area_um2,19784
lionfish_cac-g1150,die_area_um2,21036.2
lionfish_cac-g1150,excepted_endpoints,3612
lionfish_cac-g1150,exceptions,22
lionfish_cac-g1150,hold_slack_ns,0.011435
lionfish_cac-g1150,max_delays_ns,10.87
lionfish_cac-g1150,period_ns,0.87
lionfish_cac-g1150,power_mw,72.5067
lionfish_cac-g1150,setup_slack_ns,0.036312
lionfish_cac-g1150,synth_cells,43520
lionfish_cac-g1150,timed_endpoints,36976
lionfish_cac-g1150,wire_length_um,469705
lionfish_cac-portrait,bench_busy_from_ns,9064
lionfish_cac-portrait,bench_busy_to_ns,18737
lionfish_cac-portrait,bench_cycles,44515
lionfish_cac-portrait,bench_idle_from_ns,10228
lionfish_cac-portrait,bench_idle_to_ns,14000
lionfish_cac-portrait,bench_latency_r1,268
lionfish_cac-portrait,bench_latency_r2,396
lionfish_cac-portrait,bench_latency_r3,524
lionfish_cac-portrait,bench_latency_r4,652
lionfish_cac-portrait,bench_row_cycles,128
lionfish_cac-portrait,cell_area_um2,6901.95
lionfish_cac-portrait,core_area_um2,19764.8
lionfish_cac-portrait,die_area_um2,21016.3
lionfish_cac-portrait,excepted_endpoints,3612
lionfish_cac-portrait,exceptions,22
lionfish_cac-portrait,hold_slack_ns,0.012001
lionfish_cac-portrait,max_delays_ns,10.943
lionfish_cac-portrait,period_ns,0.943
lionfish_cac-portrait,power_mw,66.4712
lionfish_cac-portrait,setup_slack_ns,0.028807
lionfish_cac-portrait,synth_cells,42736
lionfish_cac-portrait,timed_endpoints,36976
lionfish_cac-portrait,wire_length_um,453592
