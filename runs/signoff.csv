name,figure,value
bellatrix_iq,bench_dep_gap_local,1
bellatrix_iq,bench_dep_gap_remote,2
bellatrix_iq,bench_drain_cycles,260
bellatrix_iq,bench_drain_cycles_groups,260
bellatrix_iq,bench_drain_cycles_random,260
bellatrix_iq,bench_drain_cycles_single,260
bellatrix_iq,bench_issue_latency,5
bellatrix_iq,bench_issue_rate,4
bellatrix_iq,bench_mbist_cycles,2575
bellatrix_iq,bench_reinsert_latency,5
bellatrix_iq,bench_reinsert_latency_overlap,5
bellatrix_iq,bench_reinsert_latency_overlap_returned,9
bellatrix_iq,bench_reinsert_latency_restore,5
bellatrix_iq,bench_reinsert_latency_restore_late_0,9
bellatrix_iq,bench_reinsert_latency_restore_late_1,9
bellatrix_iq,bench_reinsert_latency_restore_late_2,9
bellatrix_iq,bench_reinsert_latency_restore_late_m1,8
bellatrix_iq,bench_reinsert_latency_single,5
bellatrix_iq,bench_reinsert_latency_waiting_head,9
bellatrix_iq,bench_reinsert_latency_waiting_head_next,10
bellatrix_iq,cell_area_um2,13729.7
bellatrix_iq,core_area_um2,33511
bellatrix_iq,die_area_um2,34504.2
bellatrix_iq,excepted_endpoints,3868
bellatrix_iq,exceptions,10
bellatrix_iq,hold_slack_ns,0.008459
bellatrix_iq,max_delays_ns,10.952
bellatrix_iq,period_ns,0.952
bellatrix_iq,power_mw,228.642
bellatrix_iq,setup_slack_ns,0.040694
bellatrix_iq,synth_cells,86606
bellatrix_iq,timed_endpoints,84042
bellatrix_iq,wire_length_um,967406
bellatrix_iq_eco1,bench_dep_gap_local,1
bellatrix_iq_eco1,bench_dep_gap_remote,2
bellatrix_iq_eco1,bench_drain_cycles,260
bellatrix_iq_eco1,bench_drain_cycles_groups,260
bellatrix_iq_eco1,bench_drain_cycles_random,260
bellatrix_iq_eco1,bench_drain_cycles_single,260
bellatrix_iq_eco1,bench_issue_latency,5
bellatrix_iq_eco1,bench_issue_rate,4
bellatrix_iq_eco1,bench_mbist_cycles,2575
bellatrix_iq_eco1,bench_reinsert_latency,5
bellatrix_iq_eco1,bench_reinsert_latency_overlap,5
bellatrix_iq_eco1,bench_reinsert_latency_overlap_returned,9
bellatrix_iq_eco1,bench_reinsert_latency_single,5
bellatrix_iq_eco1,cell_area_um2,13942.4
bellatrix_iq_eco1,core_area_um2,33511
bellatrix_iq_eco1,die_area_um2,34504.2
bellatrix_iq_eco1,excepted_endpoints,3650
bellatrix_iq_eco1,exceptions,9
bellatrix_iq_eco1,hold_slack_ns,0.010584
bellatrix_iq_eco1,max_delays_ns,10.952
bellatrix_iq_eco1,period_ns,0.952
bellatrix_iq_eco1,power_mw,231.782
bellatrix_iq_eco1,setup_slack_ns,0.036723
bellatrix_iq_eco1,synth_cells,80688
bellatrix_iq_eco1,timed_endpoints,97650
bellatrix_iq_eco1,wire_length_um,972959
