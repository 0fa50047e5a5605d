name,figure,value
antshrike_so,bench_age_bound_credit_cycles,65
antshrike_so,bench_completion_latency_cycles,7
antshrike_so,bench_cycles,6233
antshrike_so,bench_l2_bytes_per_cycle,32
antshrike_so,bench_l2_bytes_per_cycle_misaligned,32
antshrike_so,bench_mbist_cycles,2566
antshrike_so,bench_steady_from_ns,854.4
antshrike_so,bench_steady_to_ns,5223.6
antshrike_so,cell_area_um2,6506.65
antshrike_so,core_area_um2,16764.6
antshrike_so,die_area_um2,17331
antshrike_so,excepted_endpoints,38
antshrike_so,exceptions,19
antshrike_so,hold_slack_ns,0.024993
antshrike_so,max_delays_ns,1
antshrike_so,period_ns,1.06665
antshrike_so,power_mw,34.8119
antshrike_so,setup_slack_ns,0.008793
antshrike_so,synth_cells,34810
antshrike_so,timed_endpoints,53040
antshrike_so,wire_length_um,341643
