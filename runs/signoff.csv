name,figure,value
gurkha_vqd,bench_conflict_free_wpc,32
gurkha_vqd,bench_latency_cycles,17
gurkha_vqd,bench_partial_wpc,16
gurkha_vqd,bench_sustained_wpc,26.14
gurkha_vqd,bench_window_end_ns,15091
gurkha_vqd,bench_window_start_ns,13211
gurkha_vqd,cell_area_um2,9466.47
gurkha_vqd,core_area_um2,25975.8
gurkha_vqd,die_area_um2,26689.5
gurkha_vqd,excepted_endpoints,18
gurkha_vqd,exceptions,6
gurkha_vqd,hold_slack_ns,0.012416
gurkha_vqd,max_delays_ns,6
gurkha_vqd,period_ns,1
gurkha_vqd,power_mw,90.2723
gurkha_vqd,setup_slack_ns,0.017731
gurkha_vqd,synth_cells,47936
gurkha_vqd,timed_endpoints,76083
gurkha_vqd,wire_length_um,383442
gurkha_vqd-1100,bench_conflict_free_wpc,32
gurkha_vqd-1100,bench_latency_cycles,17
gurkha_vqd-1100,bench_partial_wpc,16
gurkha_vqd-1100,bench_sustained_wpc,26.14
gurkha_vqd-1100,bench_window_end_ns,13717.7
gurkha_vqd-1100,bench_window_start_ns,12008.8
gurkha_vqd-1100,cell_area_um2,9573.71
gurkha_vqd-1100,core_area_um2,25975.8
gurkha_vqd-1100,die_area_um2,26689.5
gurkha_vqd-1100,excepted_endpoints,18
gurkha_vqd-1100,exceptions,6
gurkha_vqd-1100,hold_slack_ns,0.013191
gurkha_vqd-1100,max_delays_ns,6
gurkha_vqd-1100,period_ns,0.909
gurkha_vqd-1100,power_mw,90.215
gurkha_vqd-1100,setup_slack_ns,0.019243
gurkha_vqd-1100,synth_cells,49118
gurkha_vqd-1100,timed_endpoints,76111
gurkha_vqd-1100,wire_length_um,393882
gurkha_vqd-1100-eco2,bench_conflict_free_wpc,32
gurkha_vqd-1100-eco2,bench_latency_cycles,17
gurkha_vqd-1100-eco2,bench_partial_wpc,16
gurkha_vqd-1100-eco2,bench_sustained_wpc,26.14
gurkha_vqd-1100-eco2,bench_window_end_ns,13717.7
gurkha_vqd-1100-eco2,bench_window_start_ns,12008.8
gurkha_vqd-1100-eco2,cell_area_um2,9823.09
gurkha_vqd-1100-eco2,core_area_um2,25975.8
gurkha_vqd-1100-eco2,die_area_um2,26689.5
gurkha_vqd-1100-eco2,excepted_endpoints,18
gurkha_vqd-1100-eco2,exceptions,6
gurkha_vqd-1100-eco2,hold_slack_ns,0.013904
gurkha_vqd-1100-eco2,max_delays_ns,6
gurkha_vqd-1100-eco2,period_ns,0.909
gurkha_vqd-1100-eco2,power_mw,90.3824
gurkha_vqd-1100-eco2,setup_slack_ns,0.008154
gurkha_vqd-1100-eco2,synth_cells,49553
gurkha_vqd-1100-eco2,timed_endpoints,76861
gurkha_vqd-1100-eco2,wire_length_um,397975
gurkha_vqd-1100-spare,bench_conflict_free_wpc,32
gurkha_vqd-1100-spare,bench_latency_cycles,17
gurkha_vqd-1100-spare,bench_partial_wpc,16
gurkha_vqd-1100-spare,bench_sustained_wpc,26.14
gurkha_vqd-1100-spare,bench_window_end_ns,13717.7
gurkha_vqd-1100-spare,bench_window_start_ns,12008.8
gurkha_vqd-1100-spare,cell_area_um2,9823.09
gurkha_vqd-1100-spare,core_area_um2,25975.8
gurkha_vqd-1100-spare,die_area_um2,26689.5
gurkha_vqd-1100-spare,excepted_endpoints,18
gurkha_vqd-1100-spare,exceptions,6
gurkha_vqd-1100-spare,hold_slack_ns,0.013362
gurkha_vqd-1100-spare,max_delays_ns,6
gurkha_vqd-1100-spare,period_ns,0.909
gurkha_vqd-1100-spare,power_mw,90.3822
gurkha_vqd-1100-spare,setup_slack_ns,0.009514
gurkha_vqd-1100-spare,synth_cells,49118
gurkha_vqd-1100-spare,timed_endpoints,76843
gurkha_vqd-1100-spare,wire_length_um,397829
gurkha_vqd-eco1,bench_conflict_free_wpc,32
gurkha_vqd-eco1,bench_latency_cycles,17
gurkha_vqd-eco1,bench_partial_wpc,16
gurkha_vqd-eco1,bench_sustained_wpc,26.14
gurkha_vqd-eco1,bench_window_end_ns,15091
gurkha_vqd-eco1,bench_window_start_ns,13211
gurkha_vqd-eco1,cell_area_um2,9468.22
gurkha_vqd-eco1,core_area_um2,25975.8
gurkha_vqd-eco1,die_area_um2,26689.5
gurkha_vqd-eco1,excepted_endpoints,18
gurkha_vqd-eco1,exceptions,6
gurkha_vqd-eco1,hold_slack_ns,0.012356
gurkha_vqd-eco1,max_delays_ns,6
gurkha_vqd-eco1,period_ns,1
gurkha_vqd-eco1,power_mw,90.2757
gurkha_vqd-eco1,setup_slack_ns,0.017731
gurkha_vqd-eco1,synth_cells,48060
gurkha_vqd-eco1,timed_endpoints,76069
gurkha_vqd-eco1,wire_length_um,383522
gurkha_vqd-eco2,bench_conflict_free_wpc,32
gurkha_vqd-eco2,bench_latency_cycles,17
gurkha_vqd-eco2,bench_partial_wpc,16
gurkha_vqd-eco2,bench_sustained_wpc,26.14
gurkha_vqd-eco2,bench_window_end_ns,15091
gurkha_vqd-eco2,bench_window_start_ns,13211
gurkha_vqd-eco2,cell_area_um2,9652.46
gurkha_vqd-eco2,core_area_um2,25975.8
gurkha_vqd-eco2,die_area_um2,26689.5
gurkha_vqd-eco2,excepted_endpoints,18
gurkha_vqd-eco2,exceptions,6
gurkha_vqd-eco2,hold_slack_ns,0.014498
gurkha_vqd-eco2,max_delays_ns,6
gurkha_vqd-eco2,period_ns,1
gurkha_vqd-eco2,power_mw,81.1662
gurkha_vqd-eco2,setup_slack_ns,0.017131
gurkha_vqd-eco2,synth_cells,48132
gurkha_vqd-eco2,timed_endpoints,76825
gurkha_vqd-eco2,wire_length_um,385985
gurkha_vqd-gates,bench_conflict_free_wpc,32
gurkha_vqd-gates,bench_latency_cycles,17
gurkha_vqd-gates,bench_partial_wpc,16
gurkha_vqd-gates,bench_sustained_wpc,26.14
gurkha_vqd-gates,bench_window_end_ns,15091
gurkha_vqd-gates,bench_window_start_ns,13211
gurkha_vqd-gates,cell_area_um2,9369.71
gurkha_vqd-gates,core_area_um2,25975.8
gurkha_vqd-gates,die_area_um2,26689.5
gurkha_vqd-gates,excepted_endpoints,18
gurkha_vqd-gates,exceptions,6
gurkha_vqd-gates,hold_slack_ns,0.014413
gurkha_vqd-gates,max_delays_ns,6
gurkha_vqd-gates,period_ns,1
gurkha_vqd-gates,power_mw,80.2451
gurkha_vqd-gates,setup_slack_ns,0.014131
gurkha_vqd-gates,synth_cells,47823
gurkha_vqd-gates,timed_endpoints,76111
gurkha_vqd-gates,wire_length_um,381598
gurkha_vqd-spare,bench_conflict_free_wpc,32
gurkha_vqd-spare,bench_latency_cycles,17
gurkha_vqd-spare,bench_partial_wpc,16
gurkha_vqd-spare,bench_sustained_wpc,26.14
gurkha_vqd-spare,bench_window_end_ns,15091
gurkha_vqd-spare,bench_window_start_ns,13211
gurkha_vqd-spare,cell_area_um2,9652.46
gurkha_vqd-spare,core_area_um2,25975.8
gurkha_vqd-spare,die_area_um2,26689.5
gurkha_vqd-spare,excepted_endpoints,18
gurkha_vqd-spare,exceptions,6
gurkha_vqd-spare,hold_slack_ns,0.014498
gurkha_vqd-spare,max_delays_ns,6
gurkha_vqd-spare,period_ns,1
gurkha_vqd-spare,power_mw,81.1661
gurkha_vqd-spare,setup_slack_ns,0.017132
gurkha_vqd-spare,synth_cells,47823
gurkha_vqd-spare,timed_endpoints,76807
gurkha_vqd-spare,wire_length_um,385862
