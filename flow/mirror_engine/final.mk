# Mirror engine top: settings of the final stage
# mk/flow.mk hands this file to the final stage as its configuration; it includes the
# settings of the clock tree and routing (flow/mirror_engine/backend.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# The lanes' final layout (the ECO round on the routed lane, mk/flow.mk) is merged into the
# top's GDS. The PHY is a black box that comes with no layout, so its cell stays empty in
# the GDS, as do the SRAM's bit-cell kit cells that the platform lists. The platform's
# configuration is read after this file and sets the list again, which left the PHY out
# in run G ('LEF Cell mirror_link_phy has no matching GDS/OAS cell'), so the list is an
# override that holds both.
LEVEL_GDS = $(PROJECT_ROOT)/build/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.gds
override export GDS_ALLOW_EMPTY = mirror_link_phy|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The ECO round legalizes as the top's stages do (flow/mirror_engine/legalize.tcl)
export ECO_LEGALIZE_TCL = $(PROJECT_ROOT)/flow/mirror_engine/legalize.tcl

# The ECO round routes the whole top again from a fresh global route (flow/eco.tcl)
# On runs/23's routed top, the incremental global route kept every unchanged net's guides,
# and detailed routing then stood at 357 violations after nine of fifteen passes, nearly
# all Metal2 shorts at the south-east lane's inner north-east corner among the lane FIFO's
# gated clocks and the round's new buffers. The route stage's own global route of that
# corner had routed with none. Its congestion setting is repeated here, since the stage
# adds it in its hook (flow/mirror_engine/pre_global_route.tcl), and the layer adjustments
# are kept in the database.
export ECO_REROUTE = full
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
