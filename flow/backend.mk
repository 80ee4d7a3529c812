# Settings of the clock tree, routing and final stages, shared by both levels
# The stages up to placement do not read this file, so a change here reruns only the
# stages from the clock tree on (mk/flow.mk).

# Clock tree
# The kit's fanout limit of 8 binds the tree, so leaves are clustered by 8 at most. The
# tree's wires keep the default rule: with double spacing, the lane's clock nets in the
# multiply-accumulate array were in 60 of its last 86 routing violations after 14
# passes. The tree is built of buffers up to sg13g2_buf_8, because sg13g2_buf_16 made
# most of the lane's idle power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -apply_ndr none -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Global routing
# The lane's global route did not converge with Metal2 cut by a half or more, since its
# logic column reaches every pin upright; with 0.3 it routed with no overflow. Its pin
# channels carry every bank's data across on Metal3 and Metal5, so Metal3 keeps the
# common 0.15.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export GRT_ADJUST_METAL2 = $(if $(filter parity_lane,$(DESIGN_NAME)),0.3,0.65)
export GRT_ADJUST_METAL3 = $(if $(filter parity_lane,$(DESIGN_NAME)),0.15,0.5)

# Fill
# Only filler cells: the kit's decap cells as fill break its rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

