name,figure,value
afwd_port,bench_flit_rate_permille,1000
afwd_port,bench_link_data_permille,969
afwd_port,bench_wake_cycles,5
afwd_port,cell_area_um2,7498.41
afwd_port,core_area_um2,11676.8
afwd_port,die_area_um2,11925.9
afwd_port,excepted_endpoints,598
afwd_port,exceptions,14
afwd_port,hold_slack_ns,0.005432
afwd_port,max_delays_ns,0.943
afwd_port,period_ns,0.943
afwd_port,power_mw,10.7916
afwd_port,setup_slack_ns,0.025836
afwd_port,synth_cells,30053
afwd_port,timed_endpoints,59663
afwd_port,wire_length_um,258224
afwd_top,bench_class_mix_link_data_permille,895
afwd_top,bench_idle_end_ns,12615
afwd_top,bench_idle_start_ns,10727
afwd_top,bench_ingress_beats_per_cycle_permille,1000
afwd_top,bench_link_data_permille,969
afwd_top,bench_load_end_ns,10003
afwd_top,bench_load_start_ns,4339
afwd_top,cell_area_um2,23931
afwd_top,core_area_um2,170852
afwd_top,die_area_um2,171761
afwd_top,excepted_endpoints,1094
afwd_top,exceptions,11
afwd_top,hold_slack_ns,0.006966
afwd_top,max_delays_ns,1.633
afwd_top,period_ns,0.943
afwd_top,power_mw,229.241
afwd_top,setup_slack_ns,0.010621
afwd_top,synth_cells,98828
afwd_top,timed_endpoints,143071
afwd_top,wire_length_um,1.73123e+06
