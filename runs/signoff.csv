name,figure,value
eunice_arq,bench_latency_cycles,7
eunice_arq,bench_resend_permille,150
eunice_arq,bench_stall_cycles,0
eunice_arq,bench_words_per_cycle,1
eunice_arq,cell_area_um2,1.08038e+06
eunice_arq,core_area_um2,3.48666e+06
eunice_arq,die_area_um2,3.57054e+06
eunice_arq,excepted_endpoints,1004
eunice_arq,exceptions,10
eunice_arq,hold_slack_ns,0.048731
eunice_arq,max_delays_ns,8.533
eunice_arq,period_ns,8.533
eunice_arq,power_mw,27.8127
eunice_arq,setup_slack_ns,0.194704
eunice_arq,synth_cells,41414
eunice_arq,timed_endpoints,48566
eunice_arq,wire_length_um,5.58641e+06
eunice_arq_w128,bench_latency_cycles,7
eunice_arq_w128,bench_resend_permille,154
eunice_arq_w128,bench_stall_cycles,0
eunice_arq_w128,bench_words_per_cycle,1
eunice_arq_w128,cell_area_um2,1.21048e+06
eunice_arq_w128,core_area_um2,4.23515e+06
eunice_arq_w128,die_area_um2,4.32753e+06
eunice_arq_w128,excepted_endpoints,1004
eunice_arq_w128,exceptions,10
eunice_arq_w128,hold_slack_ns,0.031687
eunice_arq_w128,max_delays_ns,8.533
eunice_arq_w128,period_ns,8.533
eunice_arq_w128,power_mw,29.598
eunice_arq_w128,setup_slack_ns,0.031352
eunice_arq_w128,synth_cells,47075
eunice_arq_w128,timed_endpoints,53440
eunice_arq_w128,wire_length_um,6.26477e+06
