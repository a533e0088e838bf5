name,figure,value
mcs_chan,bench_accepted_per_kcycle,2000
mcs_chan,bench_held_accepted_per_kcycle,2000
mcs_chan,bench_miss_release_per_kcycle,335
mcs_chan,bench_release_per_kcycle,1000
mcs_chan,cell_area_um2,4217.5
mcs_chan,core_area_um2,6630.9
mcs_chan,die_area_um2,7018.49
mcs_chan,excepted_endpoints,11632
mcs_chan,exceptions,11
mcs_chan,hold_slack_ns,0.012747
mcs_chan,max_delays_ns,5.666
mcs_chan,period_ns,1.666
mcs_chan,power_mw,2.83073
mcs_chan,setup_slack_ns,0.062198
mcs_chan,synth_cells,22782
mcs_chan,timed_endpoints,28302
mcs_chan,wire_length_um,142904
mcs_chan_eco,bench_accepted_per_kcycle,1570
mcs_chan_eco,bench_held_accepted_per_kcycle,2000
mcs_chan_eco,bench_miss_release_per_kcycle,335
mcs_chan_eco,bench_release_per_kcycle,990
mcs_chan_eco,cell_area_um2,4518.08
mcs_chan_eco,core_area_um2,6630.9
mcs_chan_eco,die_area_um2,7018.49
mcs_chan_eco,excepted_endpoints,11818
mcs_chan_eco,exceptions,11
mcs_chan_eco,hold_slack_ns,0.010835
mcs_chan_eco,max_delays_ns,5.666
mcs_chan_eco,period_ns,1.666
mcs_chan_eco,power_mw,3.00913
mcs_chan_eco,setup_slack_ns,0.071794
mcs_chan_eco,synth_cells,24835
mcs_chan_eco,timed_endpoints,28670
mcs_chan_eco,wire_length_um,155781
mcs_top,bench_accepted_per_kcycle,2000
mcs_top,bench_held_accepted_per_kcycle,2000
mcs_top,bench_miss_release_per_kcycle,335
mcs_top,bench_release_per_kcycle,1000
mcs_top,cell_area_um2,6906.95
mcs_top,core_area_um2,147295
mcs_top,die_area_um2,149013
mcs_top,excepted_endpoints,21456
mcs_top,exceptions,33
mcs_top,hold_slack_ns,0.009242
mcs_top,max_delays_ns,16.842
mcs_top,period_ns,1.176
mcs_top,power_mw,108.585
mcs_top,setup_slack_ns,0.071831
mcs_top,synth_cells,35823
mcs_top,timed_endpoints,52657
mcs_top,wire_length_um,487401
mcs_top_eco,bench_accepted_per_kcycle,1570
mcs_top_eco,bench_held_accepted_per_kcycle,2000
mcs_top_eco,bench_miss_release_per_kcycle,335
mcs_top_eco,bench_release_per_kcycle,1000
mcs_top_eco,cell_area_um2,6892.2
mcs_top_eco,core_area_um2,147295
mcs_top_eco,die_area_um2,149013
mcs_top_eco,excepted_endpoints,21458
mcs_top_eco,exceptions,33
mcs_top_eco,hold_slack_ns,0.011069
mcs_top_eco,max_delays_ns,16.842
mcs_top_eco,period_ns,1.176
mcs_top_eco,power_mw,113.251
mcs_top_eco,setup_slack_ns,0.103683
mcs_top_eco,synth_cells,35401
mcs_top_eco,timed_endpoints,52661
mcs_top_eco,wire_length_um,483291
