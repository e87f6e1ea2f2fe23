name,figure,value
ifd,bench_bins_per_cycle,1
ifd,cell_area_um2,10471.2
ifd,core_area_um2,32479.6
ifd,die_area_um2,34154.5
ifd,excepted_endpoints,162
ifd,exceptions,12
ifd,hold_slack_ns,0.011647
ifd,max_delays_ns,1.55556
ifd,period_ns,0.888889
ifd,power_mw,44.7823
ifd,setup_slack_ns,0.006096
ifd,synth_cells,62224
ifd,timed_endpoints,43624
ifd,wire_length_um,399569
ifd2,bench_bins_per_cycle,1
ifd2,cell_area_um2,11601.2
ifd2,core_area_um2,37327.7
ifd2,die_area_um2,39121.6
ifd2,excepted_endpoints,162
ifd2,exceptions,12
ifd2,hold_slack_ns,0.009468
ifd2,max_delays_ns,1.55556
ifd2,period_ns,0.888889
ifd2,power_mw,54.1703
ifd2,setup_slack_ns,0.002421
ifd2,synth_cells,70437
ifd2,timed_endpoints,47634
ifd2,wire_length_um,452224
