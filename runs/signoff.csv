name,figure,value
tcm_part,bench_gather_conflict_rate,100
tcm_part,bench_gather_passes_mean,3.51
tcm_part,bench_load_latency_cycles,10
tcm_part,bench_vector_accesses_per_kcycle,2000
tcm_part,cell_area_um2,3818.33
tcm_part,core_area_um2,12670.9
tcm_part,die_area_um2,13163.8
tcm_part,excepted_endpoints,0
tcm_part,exceptions,4
tcm_part,hold_slack_ns,0.006435
tcm_part,period_ns,0.9434
tcm_part,power_mw,48.5997
tcm_part,setup_slack_ns,0.003188
tcm_part,synth_cells,20622
tcm_part,timed_endpoints,13136
tcm_part,wire_length_um,345885
