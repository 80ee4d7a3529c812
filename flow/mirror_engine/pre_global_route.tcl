# Before the top's global route: the top's legalization reach for the repairs of this stage
# (flow/mirror_engine/legalize.tcl), the routing capacity and hold repair, then antenna
# diodes at the edges of the lanes and the PHY, whose abstracts carry no antenna areas.
# Setup is repaired again on global-route parasitics after the route, as the stock flow
# does, and hold only in the ECO round.
set top_flow_dir [file normalize [file join [file dirname [info script]] ..]]
set ::env(DETAIL_PLACEMENT_ARGS) $::env(LEGALIZE_ARGS)
source [file join $top_flow_dir mirror_engine legalize.tcl]
source [file join $top_flow_dir global_route.tcl]

# Horizontal reserve
# With Metal3 and Metal5 kept at 0.15, run F's global route stopped after 30 passes with
# 297 edges over capacity by one or two tracks, all but 8 on Metal3 and Metal5 in the
# spine's east end, while Metal5 was 31% used over the core. So the top keeps less in
# reserve on those two layers.
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal5 0.05

# Edges at the lanes' pins
# With that reserve a trial on run F's tree had 11 edges over after ten passes, 9 of them in
# gcells that the south-east lane covers all but half a micron of, at its pins' east end
# (capacity 0, one to eight wires each). Detailed routing reaches those pins from outside
# the lane, so global routing goes on past such edges, and reports their count.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# Hold repair
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold is not repaired again on global-route parasitics, only setup
# The stage's repair legalizes the whole top after every few buffers, and on the tops of
# runs/23 and runs/24 it ran 730 and over 360 passes (95 minutes and more) on one
# endpoint each. The ECO round repairs hold on the extracted wires, in seconds.
set ::env(HOLD_SLACK_MARGIN) -2.0

source [file join $top_flow_dir block_antennas.tcl]
