name,figure,value
scoter_port,bench_head_latency_cycles,6
scoter_port,bench_saturation_throughput,2.952
scoter_port,bench_saturation_throughput_mix,2.823
scoter_port,cell_area_um2,7294.16
scoter_port,core_area_um2,14625
scoter_port,die_area_um2,15207.3
scoter_port,excepted_endpoints,32
scoter_port,exceptions,8
scoter_port,hold_slack_ns,0.013261
scoter_port,max_delays_ns,11.111
scoter_port,period_ns,1.111
scoter_port,power_mw,42.619
scoter_port,setup_slack_ns,0.019626
scoter_port,synth_cells,37756
scoter_port,timed_endpoints,25090
scoter_port,wire_length_um,427880
scoter_port_b0,bench_head_latency_cycles,6
scoter_port_b0,bench_saturation_throughput,2.952
scoter_port_b0,bench_saturation_throughput_mix,2.823
scoter_port_b0,cell_area_um2,7297.33
scoter_port_b0,core_area_um2,14625
scoter_port_b0,die_area_um2,15207.3
scoter_port_b0,excepted_endpoints,32
scoter_port_b0,exceptions,8
scoter_port_b0,hold_slack_ns,0.00793
scoter_port_b0,max_delays_ns,11.111
scoter_port_b0,period_ns,1.111
scoter_port_b0,power_mw,42.5926
scoter_port_b0,setup_slack_ns,0.019626
scoter_port_b0,synth_cells,37756
scoter_port_b0,timed_endpoints,25090
scoter_port_b0,wire_length_um,425367
scoter_rtr,bench_head_latency_cycles,6
scoter_rtr,bench_saturation_throughput,2.932
scoter_rtr,cell_area_um2,8810.02
scoter_rtr,core_area_um2,205884
scoter_rtr,die_area_um2,205884
scoter_rtr,excepted_endpoints,2128
scoter_rtr,exceptions,16
scoter_rtr,hold_slack_ns,-0.00554
scoter_rtr,max_delays_ns,11.111
scoter_rtr,period_ns,1.111
scoter_rtr,power_mw,309.44
scoter_rtr,setup_slack_ns,0.030062
scoter_rtr,synth_cells,29984
scoter_rtr,timed_endpoints,37770
scoter_rtr,wire_length_um,2.47269e+06
