# Mirror engine top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # the requirements' estimate of the top's own cells (lanes apart); the
                               # block as a whole was sized at about 74,000 placed cells

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail (VDDA included); the lanes' drop adds to it

[timing]
max_delay_ns = 8.0             # crossings between core_clk, tx_clk and rx_clk: the shorter period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["tx_clk", "rx_clk"]
modes = ["func", "shift"]
period_ns = 8.0                # 125 MHz from the PHY's pins
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]          # host stream, DMA adjacent
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["m_axis_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 3.9]          # partner stream and completions
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.7]          # register port, CPU across the die
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 30]            # clocks, resets and test ports
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]            # tester timing at 25 MHz
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_stripe_cycles" # FIGURE stripe_cycles from the sustained workload
max = 900

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 4,151.52 x 2,594.76 um, 1.6:1
max = 10772199
