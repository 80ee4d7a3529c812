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
odb = "build/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna/6_final.odb"
gds = "build/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[37]", "s_axis_tuser[38]", "s_axis_tuser[39]", "s_axis_tuser[40]", "s_axis_tuser[41]",
         "s_axis_tuser[42]", "s_axis_tuser[43]", "s_axis_tuser[44]", "s_axis_tuser[45]", "s_axis_tuser[46]"]
reason = "bits 46:37 of the command are reserved, must be zero and are ignored by ingest (interface specification, s_axis_tuser)"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_desc_fifo.wr_gray", "u_link.u_desc_fifo.rd_gray",
        "u_link.u_data_fifo.wr_gray", "u_link.u_data_fifo.rd_gray",
        "u_link.u_lane_fifo.wr_gray", "u_link.u_lane_fifo.rd_gray",
        "u_link.u_rx_fifo.wr_gray", "u_link.u_rx_fifo.rd_gray"]
reason = "Gray-coded write and read pointers of the four crossing FIFOs, each bit taken through a two-flop sync_bit in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_core_to_tx.request", "u_link.u_core_to_tx.acknowledge",
        "u_link.u_tx_to_core.request", "u_link.u_tx_to_core.acknowledge",
        "u_link.u_tx_to_rx.request", "u_link.u_tx_to_rx.acknowledge",
        "u_link.u_rx_to_tx.request", "u_link.u_rx_to_tx.acknowledge",
        "u_link.u_core_to_rx.request", "u_link.u_core_to_rx.acknowledge",
        "u_link.u_rx_to_core.request", "u_link.u_rx_to_core.acknowledge"]
reason = "request and acknowledge toggles of the six value crossings, each a level taken through a two-flop sync_bit in the other domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core_rst_n clears only the core's own reset_sync, which releases it at the second core_clk edge after the port rises"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.stage1", "u_tx_reset.stage2"]
modes = ["func"]
reason = "tx_rst_n clears only the tx domain's own reset_sync, which releases it at the second tx_clk edge after the port rises"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stage1", "u_rx_reset.stage2"]
modes = ["func"]
reason = "rx_rst_n clears only the rx domain's own reset_sync, which releases it at the second rx_clk edge after the port rises"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_aligned.stage2", "u_tx_reset.stage2", "u_rx_reset.stage2", "u_link.core_commit_keep"]
to = ["u_tx_reset_seen.stage1", "u_rx_reset_seen.stage1",
      "u_link.u_*_fifo.u_wr_reset.stage1", "u_link.u_*_fifo.u_rd_reset.stage1",
      "u_link.u_*_to_*.u_src_reset.stage1", "u_link.u_*_to_*.u_dst_reset.stage1",
      "u_link.u_commit_core_sees_tx.stage1", "u_link.u_commit_core_sees_tx.stage2",
      "u_link.u_commit_tx_sees_core.stage1", "u_link.u_commit_tx_sees_core.stage2"]
modes = ["func"]
reason = "a domain's synchronized reset clears in another domain only the first stage of a reset_cross, which holds it until the next edge there and passes it on through two more flops of that clock, or the two flops of a commit retention view (u_commit_core_sees_tx, u_commit_tx_sees_core), whose output feeds only a two-flop sync_bit. The other domain's logic therefore sees the reset assert and release at its own clock edges"

# Qualified data
[[crossing]]
scheme = "qualified"
from = ["u_link.u_desc_fifo.g_entry*", "u_link.u_data_fifo.g_entry*",
        "u_link.u_lane_fifo.g_entry*", "u_link.u_rx_fifo.g_entry*"]
to = ["u_link.u_desc_fifo.pop_data", "u_link.u_data_fifo.pop_data",
      "u_link.u_lane_fifo.pop_data", "u_link.u_rx_fifo.pop_data"]
reason = "FIFO entries reach pop_data only through the head clock gate, whose enable comes from the synchronized write pointer, and an entry is not rewritten until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_core_to_tx.held_value", "u_link.u_tx_to_core.held_value",
        "u_link.u_tx_to_rx.held_value", "u_link.u_rx_to_tx.held_value",
        "u_link.u_core_to_rx.held_value", "u_link.u_rx_to_core.held_value"]
reason = "held_value is loaded into dst_value only on a change of the synchronized request, and stays unchanged until the acknowledge comes back"

# Scan outputs in func
[[crossing]]
scheme = "other"
from = ["u_link.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan output shows the last flop of its chain, which may sit in the tx or rx domain, and the tester reads it only in shift, where every chain runs on scan_clk"

[[coverage.exclude]]
module = "scheduler"
text = ["default: begin"]
reason = "the issue state has three codes in two bits, and reset and every assignment use SELECT, CHECK or PUSH, so the fourth code and its default item are never reached"
