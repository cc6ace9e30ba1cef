name,figure,value
afwd_port,bench_flit_rate_permille,1000
afwd_port,bench_link_data_permille,969
afwd_port,bench_wake_cycles,5
afwd_port,cell_area_um2,7463.02
afwd_port,core_area_um2,11676.8
afwd_port,die_area_um2,11925.9
afwd_port,excepted_endpoints,590
afwd_port,exceptions,14
afwd_port,hold_slack_ns,0.007098
afwd_port,max_delays_ns,0.943
afwd_port,period_ns,0.943
afwd_port,power_mw,10.3327
afwd_port,setup_slack_ns,0.014844
afwd_port,synth_cells,30242
afwd_port,timed_endpoints,59663
afwd_port,wire_length_um,252887
afwd_top,bench_class_mix_link_data_permille,854
afwd_top,bench_idle_end_ns,12615
afwd_top,bench_idle_start_ns,10727
afwd_top,bench_ingress_beats_per_cycle_permille,1000
afwd_top,bench_link_data_permille,969
afwd_top,bench_load_end_ns,10003
afwd_top,bench_load_start_ns,4339
afwd_top,cell_area_um2,24319.8
afwd_top,core_area_um2,170852
afwd_top,die_area_um2,171761
afwd_top,excepted_endpoints,1060
afwd_top,exceptions,10
afwd_top,hold_slack_ns,0.007043
afwd_top,max_delays_ns,0.943
afwd_top,period_ns,0.943
afwd_top,power_mw,223.108
afwd_top,setup_slack_ns,0.019052
afwd_top,synth_cells,98256
afwd_top,timed_endpoints,143088
afwd_top,wire_length_um,1.80157e+06
