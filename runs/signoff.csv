name,figure,value
rof_partition,bench_event_rate_khz,1680
rof_partition,cell_area_um2,539238
rof_partition,core_area_um2,1.66301e+06
rof_partition,die_area_um2,1.71974e+06
rof_partition,excepted_endpoints,84
rof_partition,exceptions,12
rof_partition,hold_slack_ns,0.070834
rof_partition,max_delays_ns,8.51
rof_partition,period_ns,8.51
rof_partition,power_mw,47.253
rof_partition,setup_slack_ns,0.410832
rof_partition,synth_cells,20848
rof_partition,timed_endpoints,17066
rof_partition,wire_length_um,1.91102e+06
