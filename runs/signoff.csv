name,figure,value
afwd_port,bench_link_data_permille,969
afwd_port,bench_wake_cycles,5
afwd_port,cell_area_um2,7576.51
afwd_port,core_area_um2,11759.5
afwd_port,die_area_um2,12009.4
afwd_port,excepted_endpoints,588
afwd_port,exceptions,14
afwd_port,hold_slack_ns,0.007123
afwd_port,max_delays_ns,0.943
afwd_port,period_ns,0.943
afwd_port,power_mw,11.5445
afwd_port,setup_slack_ns,0.029857
afwd_port,synth_cells,31198
afwd_port,timed_endpoints,59643
afwd_port,wire_length_um,256376
