name,figure,value
dpd_adapter,bench_lanes,4
dpd_adapter,bench_solve_cycles,54584
dpd_adapter,cell_area_um2,12655
dpd_adapter,core_area_um2,52161.4
dpd_adapter,die_area_um2,54195.6
dpd_adapter,excepted_endpoints,3266
dpd_adapter,exceptions,16
dpd_adapter,hold_slack_ns,0.002902
dpd_adapter,max_delays_ns,0.943
dpd_adapter,period_ns,0.943
dpd_adapter,power_mw,71.6548
dpd_adapter,setup_slack_ns,0.015929
dpd_adapter,solve_cycles_at_8_lanes,27292
dpd_adapter,synth_cells,87955
dpd_adapter,timed_endpoints,45472
dpd_adapter,wire_length_um,583017
dpd_adapter_compact,bench_lanes,4
dpd_adapter_compact,bench_solve_cycles,54584
dpd_adapter_compact,cell_area_um2,12722.3
dpd_adapter_compact,core_area_um2,42123.8
dpd_adapter_compact,die_area_um2,43953.9
dpd_adapter_compact,excepted_endpoints,3272
dpd_adapter_compact,exceptions,16
dpd_adapter_compact,hold_slack_ns,0.003688
dpd_adapter_compact,max_delays_ns,0.943
dpd_adapter_compact,period_ns,0.943
dpd_adapter_compact,power_mw,72.9421
dpd_adapter_compact,setup_slack_ns,0.005444
dpd_adapter_compact,solve_cycles_at_8_lanes,27292
dpd_adapter_compact,synth_cells,88040
dpd_adapter_compact,timed_endpoints,45456
dpd_adapter_compact,wire_length_um,563692
dpd_adapter_eco1,bench_lanes,4
dpd_adapter_eco1,bench_solve_cycles,54584
dpd_adapter_eco1,cell_area_um2,12655.9
dpd_adapter_eco1,core_area_um2,52161.4
dpd_adapter_eco1,die_area_um2,54195.6
dpd_adapter_eco1,excepted_endpoints,3272
dpd_adapter_eco1,exceptions,16
dpd_adapter_eco1,hold_slack_ns,0.00333
dpd_adapter_eco1,max_delays_ns,0.943
dpd_adapter_eco1,period_ns,0.943
dpd_adapter_eco1,power_mw,71.6552
dpd_adapter_eco1,setup_slack_ns,0.015929
dpd_adapter_eco1,solve_cycles_at_8_lanes,27292
dpd_adapter_eco1,synth_cells,88040
dpd_adapter_eco1,timed_endpoints,45476
dpd_adapter_eco1,wire_length_um,583463
dpd_adapter_lp,bench_lanes,4
dpd_adapter_lp,bench_solve_cycles,54584
dpd_adapter_lp,cell_area_um2,12716
dpd_adapter_lp,core_area_um2,42123.8
dpd_adapter_lp,die_area_um2,43953.9
dpd_adapter_lp,excepted_endpoints,3272
dpd_adapter_lp,exceptions,16
dpd_adapter_lp,hold_slack_ns,0.006718
dpd_adapter_lp,max_delays_ns,0.943
dpd_adapter_lp,period_ns,0.943
dpd_adapter_lp,power_mw,50.4643
dpd_adapter_lp,setup_slack_ns,0.030931
dpd_adapter_lp,solve_cycles_at_8_lanes,27292
dpd_adapter_lp,synth_cells,88493
dpd_adapter_lp,timed_endpoints,45786
dpd_adapter_lp,wire_length_um,558029
