# Before the lane's global route
set lane_flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $lane_flow_dir global_route.tcl]
source [file join $lane_flow_dir block_antennas.tcl]
