name,figure,value
rsq_link,bench_cycles,10840
rsq_link,bench_flits_per_kcycle,111.1
rsq_link,bench_idle_from_ns,255.1
rsq_link,bench_idle_to_ns,3811.1
rsq_link,bench_release_to_credit_cycles,2
rsq_link,bench_workload_from_ns,505.8
rsq_link,bench_workload_to_ns,8506.8
rsq_link,cell_area_um2,2621.89
rsq_link,core_area_um2,10180.9
rsq_link,die_area_um2,10281.3
rsq_link,excepted_endpoints,0
rsq_link,exceptions,3
rsq_link,hold_slack_ns,0.003188
rsq_link,period_ns,0.889
rsq_link,power_mw,46.2861
rsq_link,setup_slack_ns,0.00994
rsq_link,synth_cells,12512
rsq_link,timed_endpoints,21283
rsq_link,wire_length_um,141389
rsq_top,bench_backpressure_flits_per_kcycle,888.9
rsq_top,bench_beat_to_release_cycles,10
rsq_top,bench_cycles,10951
rsq_top,bench_drain_bubbles,0
rsq_top,bench_flits_per_kcycle,888.9
rsq_top,bench_handshake_to_credit_cycles,-2
rsq_top,bench_idle_from_ns,1152.1
rsq_top,bench_idle_to_ns,5597.1
rsq_top,bench_inferred_release_to_credit_cycles,2
rsq_top,bench_workload_from_ns,932.6
rsq_top,bench_workload_to_ns,8933.6
rsq_top,cell_area_um2,5209.11
rsq_top,core_area_um2,113925
rsq_top,die_area_um2,114310
rsq_top,excepted_endpoints,12322
rsq_top,exceptions,19
rsq_top,hold_slack_ns,0.005202
rsq_top,max_delays_ns,13.389
rsq_top,period_ns,0.889
rsq_top,power_mw,388.729
rsq_top,setup_slack_ns,0.002939
rsq_top,synth_cells,22179
rsq_top,timed_endpoints,31858
rsq_top,wire_length_um,607909
