name,figure,value
scoter_port,bench_head_latency_cycles,6
scoter_port,bench_saturation_throughput,2.932
scoter_port,cell_area_um2,7310.22
scoter_port,core_area_um2,14116.5
scoter_port,die_area_um2,14691.3
scoter_port,excepted_endpoints,32
scoter_port,exceptions,8
scoter_port,hold_slack_ns,0.011922
scoter_port,max_delays_ns,11.111
scoter_port,period_ns,1.111
scoter_port,power_mw,40.5497
scoter_port,setup_slack_ns,0.008573
scoter_port,synth_cells,36679
scoter_port,timed_endpoints,24982
scoter_port,wire_length_um,423475
