name,figure,value
mirror_engine,bench_stripe_cycles,897
mirror_engine,cell_area_um2,2.62634e+06
mirror_engine,core_area_um2,1.03988e+07
mirror_engine,die_area_um2,1.05467e+07
mirror_engine,excepted_endpoints,3340
mirror_engine,exceptions,22
mirror_engine,hold_slack_ns,-5.20506
mirror_engine,max_delays_ns,8
mirror_engine,period_ns,8.695
mirror_engine,power_mw,319.939
mirror_engine,setup_slack_ns,-2.58425
mirror_engine,synth_cells,77614
mirror_engine,timed_endpoints,107644
mirror_engine,wire_length_um,1.37094e+07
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
