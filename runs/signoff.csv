name,figure,value
teak_ct,bench_credit_return_cycles,5
teak_ct,bench_cycles,16181
teak_ct,bench_idle_end_ns,212578
teak_ct,bench_idle_start_ns,192444
teak_ct,bench_in_words_per_cycle,1
teak_ct,bench_out_words_per_cycle,1
teak_ct,bench_workload_end_ns,166149
teak_ct,bench_workload_start_ns,50189.2
teak_ct,cell_area_um2,659020
teak_ct,core_area_um2,5.75279e+06
teak_ct,die_area_um2,5.85675e+06
teak_ct,excepted_endpoints,4
teak_ct,exceptions,10
teak_ct,hold_slack_ns,0.024655
teak_ct,max_delays_ns,6.667
teak_ct,period_ns,13.333
teak_ct,power_mw,103.095
teak_ct,setup_slack_ns,0.861735
teak_ct,synth_cells,26597
teak_ct,timed_endpoints,53859
teak_ct,wire_length_um,3.31837e+06
teak_ct_eco1,bench_credit_return_cycles,5
teak_ct_eco1,bench_cycles,16181
teak_ct_eco1,bench_idle_end_ns,212578
teak_ct_eco1,bench_idle_start_ns,192444
teak_ct_eco1,bench_in_words_per_cycle,1
teak_ct_eco1,bench_out_words_per_cycle,1
teak_ct_eco1,bench_workload_end_ns,166149
teak_ct_eco1,bench_workload_start_ns,50189.2
teak_ct_eco1,cell_area_um2,666893
teak_ct_eco1,core_area_um2,5.75279e+06
teak_ct_eco1,die_area_um2,5.85675e+06
teak_ct_eco1,excepted_endpoints,4
teak_ct_eco1,exceptions,10
teak_ct_eco1,hold_slack_ns,0.024461
teak_ct_eco1,max_delays_ns,6.667
teak_ct_eco1,period_ns,13.333
teak_ct_eco1,power_mw,103.2
teak_ct_eco1,setup_slack_ns,0.822811
teak_ct_eco1,synth_cells,27267
teak_ct_eco1,timed_endpoints,53895
teak_ct_eco1,wire_length_um,3.38788e+06
