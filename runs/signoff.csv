name,figure,value
hfg,bench_fwd_per_cycle,1
hfg,bench_grant_ahead_rx_to_snoop_cycles,8.97
hfg,bench_host_delay_fwd_per_cycle,1
hfg,bench_idle_end_ns,4103.2
hfg,bench_idle_start_ns,339.2
hfg,bench_mix_end_ns,10743.9
hfg,bench_mix_start_ns,5097.9
hfg,bench_one_bank_per_cycle,0.556
hfg,bench_rx_to_snoop_cycles,8.97
hfg,bench_snoop_per_cycle,1
hfg,bench_tx_lines_per_cycle,0.5
hfg,cell_area_um2,8983.92
hfg,core_area_um2,37331.8
hfg,die_area_um2,39043.6
hfg,excepted_endpoints,1100
hfg,exceptions,15
hfg,hold_slack_ns,0.005847
hfg,max_delays_ns,0.941
hfg,multicycles,-1
hfg,period_ns,0.941
hfg,power_mw,46.8338
hfg,setup_slack_ns,0.032004
hfg,synth_cells,44263
hfg,timed_endpoints,59288
hfg,wire_length_um,606558
