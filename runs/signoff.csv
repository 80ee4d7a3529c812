name,figure,value
parity_lane,bench_stripe_cycles,897
parity_lane,cell_area_um2,316078
parity_lane,core_area_um2,1.2336e+06
parity_lane,die_area_um2,1.25261e+06
parity_lane,excepted_endpoints,0
parity_lane,exceptions,1
parity_lane,hold_slack_ns,-0.030085
parity_lane,period_ns,8.695
parity_lane,power_mw,16.6604
parity_lane,setup_slack_ns,-0.694612
parity_lane,synth_cells,17089
parity_lane,timed_endpoints,9394
parity_lane,wire_length_um,1.85387e+06
