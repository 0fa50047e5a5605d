name,figure,value
antshrike_so,bench_age_bound_credit_cycles,65
antshrike_so,bench_completion_latency_cycles,7
antshrike_so,bench_cycles,6233
antshrike_so,bench_l2_bytes_per_cycle,32
antshrike_so,bench_l2_bytes_per_cycle_misaligned,32
antshrike_so,bench_mbist_cycles,2566
antshrike_so,bench_steady_from_ns,854.4
antshrike_so,bench_steady_to_ns,5223.6
antshrike_so,cell_area_um2,6561.44
antshrike_so,core_area_um2,16764.6
antshrike_so,die_area_um2,17331
antshrike_so,excepted_endpoints,38
antshrike_so,exceptions,19
antshrike_so,hold_slack_ns,0.024955
antshrike_so,max_delays_ns,1
antshrike_so,period_ns,1.06665
antshrike_so,power_mw,32.9593
antshrike_so,setup_slack_ns,0.098225
antshrike_so,synth_cells,34886
antshrike_so,timed_endpoints,53070
antshrike_so,wire_length_um,338026
antshrike_so_1000,bench_age_bound_credit_cycles,65
antshrike_so_1000,bench_completion_latency_cycles,7
antshrike_so_1000,bench_cycles,6233
antshrike_so_1000,bench_l2_bytes_per_cycle,32
antshrike_so_1000,bench_l2_bytes_per_cycle_misaligned,32
antshrike_so_1000,bench_mbist_cycles,2566
antshrike_so_1000,bench_steady_from_ns,801
antshrike_so_1000,bench_steady_to_ns,4897
antshrike_so_1000,cell_area_um2,6561.44
antshrike_so_1000,core_area_um2,16764.6
antshrike_so_1000,die_area_um2,17331
antshrike_so_1000,excepted_endpoints,38
antshrike_so_1000,exceptions,19
antshrike_so_1000,hold_slack_ns,0.024955
antshrike_so_1000,max_delays_ns,1
antshrike_so_1000,period_ns,1
antshrike_so_1000,power_mw,35.161
antshrike_so_1000,setup_slack_ns,0.031575
antshrike_so_1000,synth_cells,34886
antshrike_so_1000,timed_endpoints,53070
antshrike_so_1000,wire_length_um,338026
