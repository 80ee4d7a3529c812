name,figure,value
mirror_engine,bench_first_nak_cycles,1095
mirror_engine,bench_stripe_cycles,897
mirror_engine,cell_area_um2,2.56285e+06
mirror_engine,core_area_um2,1.06192e+07
mirror_engine,die_area_um2,1.07722e+07
mirror_engine,excepted_endpoints,3336
mirror_engine,exceptions,23
mirror_engine,hold_slack_ns,-1.23955
mirror_engine,max_delays_ns,8
mirror_engine,period_ns,8.695
mirror_engine,power_mw,312.297
mirror_engine,setup_slack_ns,-0.729178
mirror_engine,synth_cells,75671
mirror_engine,timed_endpoints,110000
mirror_engine,wire_length_um,1.25761e+07
parity_lane,bench_stripe_cycles,897
parity_lane,cell_area_um2,348142
parity_lane,core_area_um2,1.28801e+06
parity_lane,die_area_um2,1.30745e+06
parity_lane,excepted_endpoints,0
parity_lane,exceptions,4
parity_lane,hold_slack_ns,0.042289
parity_lane,period_ns,8.695
parity_lane,power_mw,18.0737
parity_lane,setup_slack_ns,0.069377
parity_lane,synth_cells,17432
parity_lane,timed_endpoints,8130
parity_lane,wire_length_um,1.96441e+06
