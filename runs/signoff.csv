name,figure,value
afwd_port,bench_link_data_permille,969
afwd_port,bench_wake_cycles,5
afwd_port,cell_area_um2,7544.89
afwd_port,core_area_um2,11676.8
afwd_port,die_area_um2,11925.9
afwd_port,excepted_endpoints,588
afwd_port,exceptions,14
afwd_port,hold_slack_ns,0.007933
afwd_port,max_delays_ns,0.943
afwd_port,period_ns,0.943
afwd_port,power_mw,10.7475
afwd_port,setup_slack_ns,0.006916
afwd_port,synth_cells,30315
afwd_port,timed_endpoints,59659
afwd_port,wire_length_um,262090
