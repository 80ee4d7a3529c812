# Parity lane: settings of the clock tree, routing and final stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Antenna diodes before global routing (flow/block_antennas.tcl): at the SRAMs' inputs, and
# beside each gate on one of the lane's input ports, since the top sees neither through the
# lane's abstract
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/parity_lane/pre_global_route.tcl
export ANTENNA_BLOCKS = $(SRAM)
export ANTENNA_BLOCK_INPUTS_ONLY = 1
export ANTENNA_INPUT_PORTS = 1

# ECO round
# The round routes the whole lane again after its repair (flow/eco.tcl).
export ECO_REROUTE = full
