name,figure,value
hfg,bench_fwd_per_cycle,1
hfg,bench_idle_end_ns,4095.7
hfg,bench_idle_start_ns,331.7
hfg,bench_mix_end_ns,10767.4
hfg,bench_mix_start_ns,5121.4
hfg,bench_one_bank_per_cycle,0.556
hfg,bench_rx_to_snoop_cycles,9.06
hfg,bench_snoop_per_cycle,1
hfg,bench_tx_lines_per_cycle,0.5
hfg,cell_area_um2,10267.6
hfg,core_area_um2,36624.5
hfg,die_area_um2,38320.2
hfg,excepted_endpoints,1100
hfg,exceptions,15
hfg,hold_slack_ns,-0.004987
hfg,max_delays_ns,0.941
hfg,multicycles,-1
hfg,period_ns,0.941
hfg,power_mw,47.3904
hfg,setup_slack_ns,0.022737
hfg,synth_cells,44052
hfg,timed_endpoints,59008
hfg,wire_length_um,613157
