include = "signoff/parity_lane.limits.toml"
design = "designs/parity_lane.json"

[files]
synth = "build/parity_lane/results/ihp-sg13g2/parity_lane/base/1_2_yosys.v"
odb = "build/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.odb"
gds = "build/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which needs the PHY's model
[[macro]]
name = "mirror_link_phy"
model = ["tb/link_channel_pkg.sv", "tb/mirror_link_phy_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/parity_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parity_lane.shift.sdc"]

# Lane port budgets: a register at the top drives each request across up to 2.6 mm
# of the spine, so the outside gets half the period on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 15

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through u_reset on core_clk, which drives every other lane flop's reset; test_mode, low in func, bypasses it in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
