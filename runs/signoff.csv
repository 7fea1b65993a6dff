name,figure,value
bayamo_dpd,bench_adapt_cycles,3388
bayamo_dpd,bench_latency_cycles,14
bayamo_dpd,bench_latency_skew_cycles,0
bayamo_dpd,cell_area_um2,4468.41
bayamo_dpd,core_area_um2,19293.2
bayamo_dpd,die_area_um2,19450.1
bayamo_dpd,excepted_endpoints,2051
bayamo_dpd,exceptions,60
bayamo_dpd,hold_slack_ns,0.012169
bayamo_dpd,max_delays_ns,5.21266
bayamo_dpd,period_ns,0.90422
bayamo_dpd,power_mw,58.1665
bayamo_dpd,setup_slack_ns,0.07814
bayamo_dpd,synth_cells,23057
bayamo_dpd,timed_endpoints,29216
bayamo_dpd,wire_length_um,155505
bayamo_dpd_1229,bench_adapt_cycles,3388
bayamo_dpd_1229,bench_latency_cycles,14
bayamo_dpd_1229,bench_latency_skew_cycles,0
bayamo_dpd_1229,cell_area_um2,4395.2
bayamo_dpd_1229,core_area_um2,19293.2
bayamo_dpd_1229,die_area_um2,19450.1
bayamo_dpd_1229,excepted_endpoints,2053
bayamo_dpd_1229,exceptions,60
bayamo_dpd_1229,hold_slack_ns,0.012395
bayamo_dpd_1229,max_delays_ns,4.9414
bayamo_dpd_1229,period_ns,0.8138
bayamo_dpd_1229,power_mw,65.2073
bayamo_dpd_1229,setup_slack_ns,0.035824
bayamo_dpd_1229,synth_cells,22797
bayamo_dpd_1229,timed_endpoints,29217
bayamo_dpd_1229,wire_length_um,150504
bayamo_dpd_b,bench_adapt_cycles,3388
bayamo_dpd_b,bench_latency_cycles,14
bayamo_dpd_b,bench_latency_skew_cycles,0
bayamo_dpd_b,cell_area_um2,4518.17
bayamo_dpd_b,core_area_um2,19338
bayamo_dpd_b,die_area_um2,19489.1
bayamo_dpd_b,excepted_endpoints,2051
bayamo_dpd_b,exceptions,60
bayamo_dpd_b,hold_slack_ns,0.012359
bayamo_dpd_b,max_delays_ns,5.21266
bayamo_dpd_b,period_ns,0.90422
bayamo_dpd_b,power_mw,58.0052
bayamo_dpd_b,setup_slack_ns,0.095576
bayamo_dpd_b,synth_cells,23057
bayamo_dpd_b,timed_endpoints,29216
bayamo_dpd_b,wire_length_um,178026
dpd_branch,bench_adapt_cycles,3388
dpd_branch,bench_latency_cycles,14
dpd_branch,bench_latency_skew_cycles,0
dpd_branch,cell_area_um2,2112.93
dpd_branch,core_area_um2,4265.87
dpd_branch,die_area_um2,4572.29
dpd_branch,excepted_endpoints,4
dpd_branch,exceptions,8
dpd_branch,hold_slack_ns,0.007494
dpd_branch,max_delays_ns,0.90422
dpd_branch,period_ns,0.90422
dpd_branch,power_mw,18.9179
dpd_branch,setup_slack_ns,0.033871
dpd_branch,synth_cells,12566
dpd_branch,timed_endpoints,11792
dpd_branch,wire_length_um,62984
dpd_branch_1229,bench_adapt_cycles,3388
dpd_branch_1229,bench_latency_cycles,14
dpd_branch_1229,bench_latency_skew_cycles,0
dpd_branch_1229,cell_area_um2,2135.12
dpd_branch_1229,core_area_um2,4265.87
dpd_branch_1229,die_area_um2,4572.29
dpd_branch_1229,excepted_endpoints,4
dpd_branch_1229,exceptions,8
dpd_branch_1229,hold_slack_ns,0.00994
dpd_branch_1229,max_delays_ns,0.8138
dpd_branch_1229,period_ns,0.8138
dpd_branch_1229,power_mw,21.3846
dpd_branch_1229,setup_slack_ns,0.021886
dpd_branch_1229,synth_cells,12500
dpd_branch_1229,timed_endpoints,11792
dpd_branch_1229,wire_length_um,64833.2
trial_bayamo_dpd,bench_adapt_cycles,3388
trial_bayamo_dpd,bench_latency_cycles,14
trial_bayamo_dpd,bench_latency_skew_cycles,0
trial_bayamo_dpd,cell_area_um2,4417.19
trial_bayamo_dpd,core_area_um2,19293.2
trial_bayamo_dpd,die_area_um2,19450.1
trial_bayamo_dpd,excepted_endpoints,2051
trial_bayamo_dpd,exceptions,60
trial_bayamo_dpd,hold_slack_ns,0.010023
trial_bayamo_dpd,max_delays_ns,5.21266
trial_bayamo_dpd,period_ns,0.90422
trial_bayamo_dpd,power_mw,58.0052
trial_bayamo_dpd,setup_slack_ns,0.099356
trial_bayamo_dpd,synth_cells,22915
trial_bayamo_dpd,timed_endpoints,29174
trial_bayamo_dpd,wire_length_um,153292
