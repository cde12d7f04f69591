name,figure,value
mangerton_fec,bench_link_pulse_min_ps,500
mangerton_fec,bench_payload_gbps,194.62
mangerton_fec,bench_rate_switch_resume_cycles,393
mangerton_fec,bench_traffic_end_ns,12437.2
mangerton_fec,bench_traffic_start_ns,1968.34
mangerton_fec,cell_area_um2,10675.8
mangerton_fec,core_area_um2,22347.1
mangerton_fec,die_area_um2,23011.2
mangerton_fec,excepted_endpoints,786
mangerton_fec,exceptions,33
mangerton_fec,hold_slack_ns,0.007422
mangerton_fec,max_delays_ns,2.3
mangerton_fec,period_ns,1
mangerton_fec,power_mw,153.85
mangerton_fec,setup_slack_ns,0.058416
mangerton_fec,synth_cells,64537
mangerton_fec,timed_endpoints,88907
mangerton_fec,wire_length_um,391318
mangerton_fec_1g25,bench_link_pulse_min_ps,400
mangerton_fec_1g25,bench_payload_gbps,243.27
mangerton_fec_1g25,bench_rate_switch_resume_cycles,393
mangerton_fec_1g25,bench_traffic_end_ns,9949.84
mangerton_fec_1g25,bench_traffic_start_ns,1574.74
mangerton_fec_1g25,cell_area_um2,10865.4
mangerton_fec_1g25,core_area_um2,22347.1
mangerton_fec_1g25,die_area_um2,23011.2
mangerton_fec_1g25,excepted_endpoints,786
mangerton_fec_1g25,exceptions,33
mangerton_fec_1g25,hold_slack_ns,0.00648
mangerton_fec_1g25,max_delays_ns,2.84
mangerton_fec_1g25,period_ns,0.8
mangerton_fec_1g25,power_mw,192.252
mangerton_fec_1g25,setup_slack_ns,0.029592
mangerton_fec_1g25,synth_cells,65909
mangerton_fec_1g25,timed_endpoints,88907
mangerton_fec_1g25,wire_length_um,401679
mangerton_fec_1g25_eco1,bench_link_pulse_min_ps,400
mangerton_fec_1g25_eco1,bench_payload_gbps,243.27
mangerton_fec_1g25_eco1,bench_rate_switch_resume_cycles,393
mangerton_fec_1g25_eco1,bench_traffic_end_ns,9949.84
mangerton_fec_1g25_eco1,bench_traffic_start_ns,1574.74
mangerton_fec_1g25_eco1,cell_area_um2,10891.1
mangerton_fec_1g25_eco1,core_area_um2,22347.1
mangerton_fec_1g25_eco1,die_area_um2,23011.2
mangerton_fec_1g25_eco1,excepted_endpoints,786
mangerton_fec_1g25_eco1,exceptions,33
mangerton_fec_1g25_eco1,hold_slack_ns,0.005779
mangerton_fec_1g25_eco1,max_delays_ns,2.84
mangerton_fec_1g25_eco1,period_ns,0.8
mangerton_fec_1g25_eco1,power_mw,192.308
mangerton_fec_1g25_eco1,setup_slack_ns,0.029758
mangerton_fec_1g25_eco1,synth_cells,65973
mangerton_fec_1g25_eco1,timed_endpoints,89047
mangerton_fec_1g25_eco1,wire_length_um,404128
mangerton_fec_eco1,bench_link_pulse_min_ps,500
mangerton_fec_eco1,bench_payload_gbps,194.62
mangerton_fec_eco1,bench_rate_switch_resume_cycles,393
mangerton_fec_eco1,bench_traffic_end_ns,12437.2
mangerton_fec_eco1,bench_traffic_start_ns,1968.34
mangerton_fec_eco1,cell_area_um2,10696.7
mangerton_fec_eco1,core_area_um2,22347.1
mangerton_fec_eco1,die_area_um2,23011.2
mangerton_fec_eco1,excepted_endpoints,786
mangerton_fec_eco1,exceptions,33
mangerton_fec_eco1,hold_slack_ns,0.003212
mangerton_fec_eco1,max_delays_ns,2.3
mangerton_fec_eco1,period_ns,1
mangerton_fec_eco1,power_mw,153.901
mangerton_fec_eco1,setup_slack_ns,0.058618
mangerton_fec_eco1,synth_cells,64278
mangerton_fec_eco1,timed_endpoints,89047
mangerton_fec_eco1,wire_length_um,393653
mangerton_fec_wide,bench_link_pulse_min_ps,500
mangerton_fec_wide,bench_payload_gbps,194.62
mangerton_fec_wide,bench_rate_switch_resume_cycles,393
mangerton_fec_wide,bench_traffic_end_ns,12437.2
mangerton_fec_wide,bench_traffic_start_ns,1968.34
mangerton_fec_wide,cell_area_um2,10748.4
mangerton_fec_wide,core_area_um2,22561.8
mangerton_fec_wide,die_area_um2,23229.1
mangerton_fec_wide,die_aspect,1.49935
mangerton_fec_wide,excepted_endpoints,786
mangerton_fec_wide,exceptions,33
mangerton_fec_wide,hold_slack_ns,0.005793
mangerton_fec_wide,max_delays_ns,2.3
mangerton_fec_wide,period_ns,1
mangerton_fec_wide,power_mw,154.609
mangerton_fec_wide,setup_slack_ns,0.094518
mangerton_fec_wide,synth_cells,64278
mangerton_fec_wide,timed_endpoints,89047
mangerton_fec_wide,wire_length_um,454198
mangerton_fec_wide_eco2,bench_link_pulse_min_ps,500
mangerton_fec_wide_eco2,bench_payload_gbps,194.62
mangerton_fec_wide_eco2,bench_rate_switch_resume_cycles,393
mangerton_fec_wide_eco2,bench_traffic_end_ns,12437.2
mangerton_fec_wide_eco2,bench_traffic_start_ns,1968.34
mangerton_fec_wide_eco2,cell_area_um2,10748.4
mangerton_fec_wide_eco2,core_area_um2,22561.8
mangerton_fec_wide_eco2,die_area_um2,23229.1
mangerton_fec_wide_eco2,die_aspect,1.49935
mangerton_fec_wide_eco2,excepted_endpoints,786
mangerton_fec_wide_eco2,exceptions,33
mangerton_fec_wide_eco2,hold_slack_ns,0.005904
mangerton_fec_wide_eco2,max_delays_ns,2.3
mangerton_fec_wide_eco2,period_ns,1
mangerton_fec_wide_eco2,power_mw,154.617
mangerton_fec_wide_eco2,setup_slack_ns,0.094652
mangerton_fec_wide_eco2,synth_cells,64052
mangerton_fec_wide_eco2,timed_endpoints,89075
mangerton_fec_wide_eco2,wire_length_um,454840
