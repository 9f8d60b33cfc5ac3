name,figure,value
ktex_pipe-a0,bench_hit_latency_cycles,17
ktex_pipe-a0,bench_one_to_one_pixels_per_kcycle,8747
ktex_pipe-a0,bench_pixels_per_kcycle,12000
ktex_pipe-a0,bench_workload_end_ns,4001
ktex_pipe-a0,bench_workload_start_ns,1379
ktex_pipe-a0,cell_area_um2,8822.42
ktex_pipe-a0,core_area_um2,13373.9
ktex_pipe-a0,die_area_um2,18158.5
ktex_pipe-a0,excepted_endpoints,23908
ktex_pipe-a0,exceptions,7
ktex_pipe-a0,hold_slack_ns,0.001298
ktex_pipe-a0,max_delays_ns,10.6896
ktex_pipe-a0,period_ns,0.6896
ktex_pipe-a0,power_mw,82.8695
ktex_pipe-a0,setup_slack_ns,0.013607
ktex_pipe-a0,synth_cells,44372
ktex_pipe-a0,timed_endpoints,58978
ktex_pipe-a0,wire_length_um,380020
ktex_pipe-b0,bench_hit_latency_cycles,17
ktex_pipe-b0,bench_one_to_one_pixels_per_kcycle,8747
ktex_pipe-b0,bench_pixels_per_kcycle,12000
ktex_pipe-b0,bench_workload_end_ns,4001
ktex_pipe-b0,bench_workload_start_ns,1379
ktex_pipe-b0,cell_area_um2,8917.61
ktex_pipe-b0,core_area_um2,11852.5
ktex_pipe-b0,die_area_um2,16905.3
ktex_pipe-b0,excepted_endpoints,23908
ktex_pipe-b0,exceptions,7
ktex_pipe-b0,hold_slack_ns,0.004156
ktex_pipe-b0,max_delays_ns,10.6896
ktex_pipe-b0,period_ns,0.6896
ktex_pipe-b0,power_mw,83.3484
ktex_pipe-b0,setup_slack_ns,0.000161
ktex_pipe-b0,synth_cells,44372
ktex_pipe-b0,timed_endpoints,58978
ktex_pipe-b0,wire_length_um,365708
ktex_top-a0,bench_hit_latency_cycles,17
ktex_top-a0,bench_one_to_one_pixels_per_kcycle,8747
ktex_top-a0,bench_pixels_per_kcycle,12000
ktex_top-a0,bench_workload_end_ns,4001
ktex_top-a0,bench_workload_start_ns,1379
ktex_top-a0,cell_area_um2,9029.58
ktex_top-a0,core_area_um2,172970
ktex_top-a0,die_area_um2,176035
ktex_top-a0,excepted_endpoints,33776
ktex_top-a0,exceptions,12
ktex_top-a0,hold_slack_ns,0.000278
ktex_top-a0,max_delays_ns,10.6896
ktex_top-a0,period_ns,0.6896
ktex_top-a0,power_mw,524.495
ktex_top-a0,setup_slack_ns,0.013093
ktex_top-a0,synth_cells,30837
ktex_top-a0,timed_endpoints,87933
ktex_top-a0,wire_length_um,874285
ktex_top-b0,bench_hit_latency_cycles,17
ktex_top-b0,bench_one_to_one_pixels_per_kcycle,8747
ktex_top-b0,bench_pixels_per_kcycle,12000
ktex_top-b0,bench_workload_end_ns,4001
ktex_top-b0,bench_workload_start_ns,1379
ktex_top-b0,cell_area_um2,9112.6
ktex_top-b0,core_area_um2,151571
ktex_top-b0,die_area_um2,165294
ktex_top-b0,excepted_endpoints,33776
ktex_top-b0,exceptions,12
ktex_top-b0,hold_slack_ns,0.003
ktex_top-b0,max_delays_ns,10.6896
ktex_top-b0,period_ns,0.6896
ktex_top-b0,power_mw,28.405
ktex_top-b0,setup_slack_ns,0.000484
ktex_top-b0,synth_cells,30837
ktex_top-b0,timed_endpoints,87933
ktex_top-b0,wire_length_um,918921
