name,figure,value
fossano_onu,bench_cycles,127248
fossano_onu,bench_ds_latency_bypass_cycles,8
fossano_onu,bench_ds_latency_fec_cycles,280
fossano_onu,bench_grant_k_cycles,6
fossano_onu,bench_us_sustained_words_per_cycle,0.2297
fossano_onu,bench_us_words_per_cycle,1
fossano_onu,cell_area_um2,19468.2
fossano_onu,core_area_um2,56990.4
fossano_onu,die_area_um2,58302.4
fossano_onu,excepted_endpoints,44708
fossano_onu,exceptions,30
fossano_onu,hold_slack_ns,0.005674
fossano_onu,max_delays_ns,19.0443
fossano_onu,period_ns,0.9412
fossano_onu,power_mw,162.79
fossano_onu,setup_slack_ns,0.005107
fossano_onu,synth_cells,130826
fossano_onu,timed_endpoints,81715
fossano_onu,wire_length_um,885695
