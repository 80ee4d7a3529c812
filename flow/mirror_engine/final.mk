# Mirror engine top: settings of the final stage
# mk/flow.mk hands this file to the final stage as its configuration; it includes the
# settings of the clock tree and routing (flow/mirror_engine/backend.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# The lanes' final layout (the ECO round on the routed lane, mk/flow.mk) is merged into the
# top's GDS. The PHY is a black box that comes with no layout, so its cell stays empty in
# the GDS.
LEVEL_GDS = $(PROJECT_ROOT)/build/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.gds
export GDS_ALLOW_EMPTY = mirror_link_phy
