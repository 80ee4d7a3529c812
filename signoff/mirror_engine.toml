include = "signoff/mirror_engine.limits.toml"
design = "designs/mirror_engine.json"

# The top is 93,000 cells on 10 mm2, about eight times the lane, so every tool gets four
# times its usual time.
patience = 4

[vars]
# The lane's views: those of its final layout (the ECO round on the routed lane), or in CI
# the placed lane's; both are written here (mk/flow.mk). Its GDS is the final layout's.
lane = "build/parity_lane/results/ihp-sg13g2/parity_lane/base"

[files]
synth = "build/mirror_engine/results/ihp-sg13g2/mirror_engine/base/1_2_yosys.v"
odb = "build/mirror_engine/results/ihp-sg13g2/mirror_engine/base/6_final.odb"
gds = "build/mirror_engine/results/ihp-sg13g2/mirror_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mirror_link_phy"
lef = "views/mirror_link_phy.lef"
lib = { slow = "views/mirror_link_phy_slow.lib", typical = "views/mirror_link_phy_typ.lib", fast = "views/mirror_link_phy_fast.lib" }
model = ["tb/link_channel_pkg.sv", "tb/mirror_link_phy_model.sv"]

[[macro]]
name = "parity_lane"
lef = "$lane/parity_lane.lef"
gds = "build/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.gds"
lib = { slow = "$lane/parity_lane_slow.lib", typical = "$lane/parity_lane_typ.lib", fast = "$lane/parity_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mirror_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mirror_engine.shift.sdc"]

[[timing.analog_port]]
name = ["phy_txp*", "phy_txn*", "phy_rxp*", "phy_rxn*", "phy_refclk"]
reason = "serial lanes and the reference clock run on TopMetal2 straight to the PHY's own pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another (flow/scan_stitch.tcl); they hold the shifted bit for half a cycle and are transparent only in the launching clock's low phase"

[[coverage.exclude]]
module = "scheduler"
text = ["default: begin"]
reason = "the issue state has three codes in two bits, and reset and every assignment use SELECT, CHECK or PUSH, so the fourth code and its default item are never reached"
