name,figure,value
dpd_branch,bench_adapt_cycles,3385
dpd_branch,bench_latency_cycles,14
dpd_branch,bench_latency_skew_cycles,0
dpd_branch,cell_area_um2,2079.81
dpd_branch,core_area_um2,4265.87
dpd_branch,die_area_um2,4572.29
dpd_branch,excepted_endpoints,4
dpd_branch,exceptions,8
dpd_branch,hold_slack_ns,0.010413
dpd_branch,max_delays_ns,0.90422
dpd_branch,period_ns,0.90422
dpd_branch,power_mw,22.0892
dpd_branch,setup_slack_ns,0.032462
dpd_branch,synth_cells,12487
dpd_branch,timed_endpoints,11726
dpd_branch,wire_length_um,62023.7
