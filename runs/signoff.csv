name,figure,value
ptw,bench_cycles,9834
ptw,bench_idle_end_ns,10936
ptw,bench_idle_start_ns,9268
ptw,bench_lookups_per_kcycle,952
ptw,bench_pte_reads_per_kcycle,918
ptw,bench_workload_end_ns,9126
ptw,bench_workload_start_ns,5776
ptw,cell_area_um2,13030
ptw,core_area_um2,40430.5
ptw,die_area_um2,41327.8
ptw,excepted_endpoints,8
ptw,exceptions,8
ptw,hold_slack_ns,-0.015227
ptw,max_delays_ns,11.111
ptw,period_ns,1.111
ptw,power_mw,93.7652
ptw,setup_slack_ns,-0.067429
ptw,synth_cells,83813
ptw,timed_endpoints,55904
ptw,wire_length_um,707331
