name,figure,value
bellatrix_iq,bench_dep_gap_local,1
bellatrix_iq,bench_dep_gap_remote,2
bellatrix_iq,bench_drain_cycles,260
bellatrix_iq,bench_issue_latency,5
bellatrix_iq,bench_issue_rate,4
bellatrix_iq,bench_mbist_cycles,2575
bellatrix_iq,bench_reinsert_latency,5
bellatrix_iq,cell_area_um2,14497.7
bellatrix_iq,core_area_um2,33511
bellatrix_iq,die_area_um2,34504.2
bellatrix_iq,excepted_endpoints,3616
bellatrix_iq,exceptions,9
bellatrix_iq,hold_slack_ns,0.006493
bellatrix_iq,max_delays_ns,10.952
bellatrix_iq,period_ns,0.952
bellatrix_iq,power_mw,234.506
bellatrix_iq,setup_slack_ns,0.035003
bellatrix_iq,synth_cells,79860
bellatrix_iq,timed_endpoints,97358
bellatrix_iq,wire_length_um,1.01979e+06
