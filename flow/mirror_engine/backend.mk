# Mirror engine top: settings of the clock tree, routing and final stages
# mk/flow.mk hands this file to those stages as their configuration, so a change here
# reruns the top from its clock tree on and leaves its placement alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Legalization reach of the placement stage (DETAIL_PLACEMENT_ARGS, which the stock flow
# clears in later stages), for the top's hooks (flow/mirror_engine/legalize.tcl)
export LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Clock tree
# The top's trees cross a 4 mm core from the west-edge clock pin, and with a buffer every
# 100 um the first tree put 4.1 to 5.8 ns of insertion on core_clk. With 300 um the same
# placement had 3.1 to 4.7 ns in a scratch session, and the same worst paths. The other
# settings are the common ones (flow/backend.mk).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 300 -apply_ndr none -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The link clocks' trunks from their muxes to their trees get a buffer every 300 um
# (flow/mirror_engine/clock_trunks.tcl).
export CLOCK_TRUNK_LENGTH = 300
# The scan clock reaches the muxes' test inputs through its own trunk from the core_clk
# port, a buffer every 300 um (flow/mirror_engine/scan_clock_trunk.tcl).
export SCAN_TRUNK_LENGTH = 300
export SCAN_TRUNK_DELAY_CELLS = 0
# The link clock muxes stay where placement put them, beside the PHY's clock pins, through
# the tree (flow/mirror_engine/pre_cts.tcl); one further than LINK_MUX_REACH um stops it.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mirror_engine/pre_cts.tcl
export LINK_MUX_REACH = 150

# Repair after the tree and at global routing works on every failing endpoint, and after
# the tree stops after CTS_REPAIR_ITERATIONS moves (flow/mirror_engine/post_cts.tcl).
export TNS_END_PERCENT = 100
export CTS_REPAIR_ITERATIONS = 3000

# Detailed routing
# Run F's detailed route still had 138 violations after 14 iterations and 3.5 hours, and
# each round of antenna repair after it routes the whole top again, as would the ECO round
# (flow/eco.tcl keeps every net's guides). The stage stops after iteration 15: in run H
# iteration 16 stayed at 40% of its work on one core for over 55 minutes, on the window at
# the north-east lane's corner (runs/15-top-run-H.rst). The antenna repair after detailed
# routing is left out: global routing repairs antennas and the block antennas go in before
# it (flow/block_antennas.tcl), and what is left shows in reports/drt_antennas.log and at
# sign-off.
export DETAILED_ROUTE_END_ITERATION = 15
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The block's own abstract carries no antenna areas either, so each gate on one of its input
# ports gets a diode beside it before global routing, as in the lane (flow/block_antennas.tcl)
export ANTENNA_INPUT_PORTS = 1

# Final stage
# The serial and reference clock nets become ordinary TopMetal2 wires ahead of the ECO
# round's final database, so that extraction gives them parasitics
# (flow/mirror_engine/serial_wires.tcl).
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/mirror_engine/serial_wires.tcl
