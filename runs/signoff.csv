name,figure,value
ifd,bench_bins_per_cycle,1
ifd,cell_area_um2,10376
ifd,core_area_um2,32479.6
ifd,die_area_um2,34154.5
ifd,excepted_endpoints,162
ifd,exceptions,10
ifd,hold_slack_ns,0.008921
ifd,max_delays_ns,0.888889
ifd,period_ns,0.888889
ifd,power_mw,44.7945
ifd,setup_slack_ns,0.002154
ifd,synth_cells,62301
ifd,timed_endpoints,43592
ifd,wire_length_um,396380
