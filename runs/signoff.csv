name,figure,value
castle_elp,bench_ingress_cycles_per_word,1
castle_elp,bench_link_cycles_per_container,16
castle_elp,bench_nack_replay_ns,323.9
castle_elp,cell_area_um2,1.10504e+06
castle_elp,core_area_um2,3.15636e+06
castle_elp,die_area_um2,3.24116e+06
castle_elp,excepted_endpoints,887
castle_elp,exceptions,16
castle_elp,hold_slack_ns,0.010514
castle_elp,max_delays_ns,7.142
castle_elp,period_ns,7.142
castle_elp,power_mw,56.243
castle_elp,setup_slack_ns,0.077083
castle_elp,synth_cells,34352
castle_elp,timed_endpoints,43920
castle_elp,wire_length_um,3.98054e+06
