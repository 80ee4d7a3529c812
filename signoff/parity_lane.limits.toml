# Parity lane: the specification's limits for the hardened partition
kind = "block"
kit = "ihp-sg13g2"
cells = 13500                  # the requirements' estimate of one lane

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; the top's drop adds to it

[routing]
top_layer = "Metal5"           # lane signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # lane grid on Metal5 and TopMetal1

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 1,361.76 x 960.12 um, 52% utilization
max = 1307454
