name,figure,value
malawi_tso,bench_cycles,1004
malawi_tso,bench_mac_beat_pct,100
malawi_tso,cell_area_um2,13841.7
malawi_tso,core_area_um2,49504.8
malawi_tso,die_area_um2,51912.7
malawi_tso,excepted_endpoints,364
malawi_tso,exceptions,8
malawi_tso,hold_slack_ns,-0.027908
malawi_tso,max_delays_ns,1
malawi_tso,period_ns,1
malawi_tso,power_mw,77.9493
malawi_tso,setup_slack_ns,-0.271604
malawi_tso,synth_cells,87891
malawi_tso,timed_endpoints,64140
malawi_tso,wire_length_um,1.21884e+06
