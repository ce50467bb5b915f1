name,figure,value
eunice_arq,bench_latency_cycles,7
eunice_arq,bench_resend_permille,150
eunice_arq,bench_stall_cycles,0
eunice_arq,bench_words_per_cycle,1
eunice_arq,cell_area_um2,1.07214e+06
eunice_arq,core_area_um2,3.48666e+06
eunice_arq,die_area_um2,3.57054e+06
eunice_arq,excepted_endpoints,1004
eunice_arq,exceptions,10
eunice_arq,hold_slack_ns,0.038947
eunice_arq,max_delays_ns,8.533
eunice_arq,period_ns,8.533
eunice_arq,power_mw,27.7197
eunice_arq,setup_slack_ns,0.202779
eunice_arq,synth_cells,41005
eunice_arq,timed_endpoints,48556
eunice_arq,wire_length_um,5.50461e+06
