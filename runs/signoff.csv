name,figure,value
ptw,bench_cycles,9644
ptw,bench_idle_end_ns,10725
ptw,bench_idle_start_ns,9057
ptw,bench_lookups_per_kcycle,1000
ptw,bench_pte_reads_per_kcycle,1000
ptw,bench_workload_end_ns,8914
ptw,bench_workload_start_ns,5565
ptw,cell_area_um2,13425.2
ptw,core_area_um2,40430.5
ptw,die_area_um2,41327.8
ptw,excepted_endpoints,8
ptw,exceptions,8
ptw,hold_slack_ns,0.005076
ptw,max_delays_ns,11.111
ptw,period_ns,1.111
ptw,power_mw,95.0865
ptw,setup_slack_ns,0.005424
ptw,synth_cells,87189
ptw,timed_endpoints,58126
ptw,wire_length_um,731795
