name,figure,value
eoc_partition,bench_cycles,7147
eoc_partition,bench_stream_records_per_cycle,1.9966
eoc_partition,cell_area_um2,358446
eoc_partition,core_area_um2,1.08668e+06
eoc_partition,die_area_um2,1.13486e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,1
eoc_partition,hold_slack_ns,0.032251
eoc_partition,period_ns,7.2
eoc_partition,power_mw,23.7753
eoc_partition,setup_slack_ns,0.018017
eoc_partition,synth_cells,15998
eoc_partition,timed_endpoints,22417
eoc_partition,wire_length_um,1.34919e+06
eoc_top,bench_cycles,7147
eoc_top,bench_stream_records_per_cycle,1.9966
eoc_top,cell_area_um2,437924
eoc_top,core_area_um2,5.87212e+06
eoc_top,die_area_um2,6.0042e+06
eoc_top,excepted_endpoints,8
eoc_top,exceptions,6
eoc_top,hold_slack_ns,0.080232
eoc_top,max_delays_ns,2
eoc_top,period_ns,7.2
eoc_top,power_mw,136.517
eoc_top,setup_slack_ns,0.164879
eoc_top,synth_cells,19678
eoc_top,timed_endpoints,23312
eoc_top,wire_length_um,2.11323e+06
