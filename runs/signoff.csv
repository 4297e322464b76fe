name,figure,value
hbsr_port,bench_channel_r_beats_per_kcycle,2804
hbsr_port,bench_channel_w_beats_per_kcycle,2689
hbsr_port,bench_cycles,4598
hbsr_port,bench_full_end_ns,3249
hbsr_port,bench_full_start_ns,417
hbsr_port,bench_idle_end_ns,3511
hbsr_port,bench_idle_start_ns,679
hbsr_port,bench_partial_end_ns,3249
hbsr_port,bench_partial_start_ns,417
hbsr_port,bench_read_beats_per_kcycle,1000
hbsr_port,bench_read_pipeline_cycles,18
hbsr_port,bench_write_beats_per_kcycle,1000
hbsr_port,cell_area_um2,5958.13
hbsr_port,core_area_um2,11869.6
hbsr_port,die_area_um2,12349.8
hbsr_port,excepted_endpoints,4
hbsr_port,exceptions,6
hbsr_port,hold_slack_ns,0.005873
hbsr_port,max_delays_ns,0.3
hbsr_port,period_ns,0.943
hbsr_port,power_mw,29.3989
hbsr_port,setup_slack_ns,0.048511
hbsr_port,synth_cells,25132
hbsr_port,timed_endpoints,39731
hbsr_port,wire_length_um,193422
