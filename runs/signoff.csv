name,figure,value
cwp,bench_cycles,67906
cwp,bench_decision_loop_cycles,7
cwp,bench_packer_gbps,57.51
cwp,bench_phy_read_cycles,5
cwp,bench_window_from_ns,9846
cwp,bench_window_to_ns,18792
cwp,cell_area_um2,18419
cwp,core_area_um2,53543
cwp,die_area_um2,54252.2
cwp,excepted_endpoints,326
cwp,exceptions,14
cwp,hold_slack_ns,0.001596
cwp,max_delays_ns,1.111
cwp,period_ns,1.111
cwp,power_mw,128.603
cwp,setup_slack_ns,0.021482
cwp,synth_cells,115761
cwp,timed_endpoints,93730
cwp,wire_length_um,1.0585e+06
cwp_b,bench_cycles,67956
cwp_b,bench_decision_loop_cycles,7
cwp_b,bench_packer_gbps,57.51
cwp_b,bench_phy_read_cycles,5
cwp_b,bench_window_from_ns,9846
cwp_b,bench_window_to_ns,18792
cwp_b,cell_area_um2,18931.1
cwp_b,core_area_um2,53543
cwp_b,die_area_um2,54252.2
cwp_b,eco_cells_touched,149
cwp_b,excepted_endpoints,326
cwp_b,exceptions,14
cwp_b,hold_slack_ns,0.004057
cwp_b,max_delays_ns,1.111
cwp_b,period_ns,1.111
cwp_b,power_mw,129.657
cwp_b,setup_slack_ns,0.009281
cwp_b,synth_cells,115922
cwp_b,timed_endpoints,93746
cwp_b,wire_length_um,1.06998e+06
