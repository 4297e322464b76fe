name,figure,value
hbsr_port,bench_channel_r_beats_per_kcycle,2582
hbsr_port,bench_channel_w_beats_per_kcycle,2747
hbsr_port,bench_cycles,4614
hbsr_port,bench_full_end_ns,3246
hbsr_port,bench_full_start_ns,417
hbsr_port,bench_idle_end_ns,3494
hbsr_port,bench_idle_start_ns,665
hbsr_port,bench_partial_end_ns,3246
hbsr_port,bench_partial_start_ns,417
hbsr_port,bench_read_beats_per_kcycle,1000
hbsr_port,bench_read_pipeline_cycles,19
hbsr_port,bench_write_beats_per_kcycle,1000
hbsr_port,cell_area_um2,5470.75
hbsr_port,core_area_um2,11869.6
hbsr_port,die_area_um2,12349.8
hbsr_port,excepted_endpoints,4
hbsr_port,exceptions,6
hbsr_port,hold_slack_ns,0.006077
hbsr_port,max_delays_ns,0.3
hbsr_port,period_ns,0.943
hbsr_port,power_mw,36.5604
hbsr_port,setup_slack_ns,0.040008
hbsr_port,synth_cells,25246
hbsr_port,timed_endpoints,39731
hbsr_port,wire_length_um,197124
hydrus_bsr,bench_channel_r_beats_per_kcycle,2582
hydrus_bsr,bench_channel_w_beats_per_kcycle,2747
hydrus_bsr,bench_cycles,4614
hydrus_bsr,bench_full_end_ns,3246
hydrus_bsr,bench_full_start_ns,417
hydrus_bsr,bench_idle_end_ns,3494
hydrus_bsr,bench_idle_start_ns,665
hydrus_bsr,bench_partial_end_ns,3246
hydrus_bsr,bench_partial_start_ns,417
hydrus_bsr,bench_read_beats_per_kcycle,1000
hydrus_bsr,bench_read_pipeline_cycles,19
hydrus_bsr,bench_write_beats_per_kcycle,1000
hydrus_bsr,cell_area_um2,8933.2
hydrus_bsr,core_area_um2,126562
hydrus_bsr,die_area_um2,128105
hydrus_bsr,excepted_endpoints,424
hydrus_bsr,exceptions,14
hydrus_bsr,hold_slack_ns,0.010148
hydrus_bsr,max_delays_ns,10.943
hydrus_bsr,period_ns,0.943
hydrus_bsr,power_mw,240.573
hydrus_bsr,setup_slack_ns,0.018193
hydrus_bsr,synth_cells,35179
hydrus_bsr,timed_endpoints,63398
hydrus_bsr,wire_length_um,999931
