name,figure,value
cwp,bench_cycles,40280
cwp,bench_decision_loop_cycles,7
cwp,bench_packer_gbps,57.51
cwp,bench_phy_read_cycles,5
cwp,cell_area_um2,17940.5
cwp,core_area_um2,53543
cwp,die_area_um2,54252.2
cwp,excepted_endpoints,328
cwp,exceptions,12
cwp,hold_slack_ns,0.005224
cwp,max_delays_ns,1.111
cwp,period_ns,1.111
cwp,power_mw,124.268
cwp,setup_slack_ns,0.018108
cwp,synth_cells,98261
cwp,timed_endpoints,87286
cwp,wire_length_um,986752
