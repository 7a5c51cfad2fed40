name,figure,value
malawi_tso,bench_cpl_accept_pct,100
malawi_tso,bench_cycles,9668
malawi_tso,bench_mac_beat_pct,100
malawi_tso,bench_mac_span_pct,68.585
malawi_tso,bench_read_issue_pct,100
malawi_tso,cell_area_um2,14416.1
malawi_tso,core_area_um2,49504.8
malawi_tso,die_area_um2,51912.7
malawi_tso,excepted_endpoints,364
malawi_tso,exceptions,8
malawi_tso,hold_slack_ns,-0.033304
malawi_tso,max_delays_ns,1
malawi_tso,period_ns,1
malawi_tso,power_mw,79.1577
malawi_tso,setup_slack_ns,-0.310654
malawi_tso,synth_cells,88387
malawi_tso,timed_endpoints,64262
malawi_tso,wire_length_um,1.27425e+06
