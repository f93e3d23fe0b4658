name,figure,value
rof_partition,bench_event_rate_khz,1000
rof_partition,cell_area_um2,546165
rof_partition,core_area_um2,1.66301e+06
rof_partition,die_area_um2,1.71974e+06
rof_partition,excepted_endpoints,84
rof_partition,exceptions,12
rof_partition,hold_slack_ns,0.063698
rof_partition,max_delays_ns,8.51
rof_partition,period_ns,8.51
rof_partition,power_mw,46.8459
rof_partition,setup_slack_ns,0.394383
rof_partition,synth_cells,20848
rof_partition,timed_endpoints,17066
rof_partition,wire_length_um,1.92452e+06
rof_top,bench_event_rate_khz,1680
rof_top,cell_area_um2,510289
rof_top,core_area_um2,8.51218e+06
rof_top,die_area_um2,8.6528e+06
rof_top,excepted_endpoints,980
rof_top,exceptions,32
rof_top,hold_slack_ns,0.068701
rof_top,max_delays_ns,8.51
rof_top,period_ns,8.51
rof_top,power_mw,236.759
rof_top,setup_slack_ns,0.706363
rof_top,synth_cells,17452
rof_top,timed_endpoints,16772
rof_top,wire_length_um,1.87639e+06
