name,figure,value
afwd_port,bench_flit_rate_permille,1000
afwd_port,bench_link_data_permille,969
afwd_port,bench_wake_cycles,5
afwd_port,cell_area_um2,7532.26
afwd_port,core_area_um2,11676.8
afwd_port,die_area_um2,11925.9
afwd_port,excepted_endpoints,606
afwd_port,exceptions,14
afwd_port,hold_slack_ns,0.007399
afwd_port,max_delays_ns,0.943
afwd_port,period_ns,0.943
afwd_port,power_mw,10.4315
afwd_port,setup_slack_ns,0.00294
afwd_port,synth_cells,30236
afwd_port,timed_endpoints,59715
afwd_port,wire_length_um,252234
afwd_top,bench_class_mix_link_data_permille,895
afwd_top,bench_idle_end_ns,12615
afwd_top,bench_idle_start_ns,10727
afwd_top,bench_ingress_beats_per_cycle_permille,1000
afwd_top,bench_link_data_permille,969
afwd_top,bench_load_end_ns,10003
afwd_top,bench_load_start_ns,4339
afwd_top,bench_transit_backlog_local_permille,995
afwd_top,bench_transit_backlog_relay_permille,994
afwd_top,cell_area_um2,23978.5
afwd_top,core_area_um2,170852
afwd_top,die_area_um2,171761
afwd_top,excepted_endpoints,1094
afwd_top,exceptions,11
afwd_top,hold_slack_ns,0.007231
afwd_top,max_delays_ns,1.633
afwd_top,period_ns,0.943
afwd_top,power_mw,225.721
afwd_top,setup_slack_ns,0.01177
afwd_top,synth_cells,96837
afwd_top,timed_endpoints,143071
afwd_top,wire_length_um,1.74064e+06
