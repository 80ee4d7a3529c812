# Before the top's global placement: corner blockages, the receive capture rows and the
# link clock muxes
set top_flow_dir [file normalize [file dirname [info script]]]
source [file join $top_flow_dir corner_blockages.tcl]
source [file join $top_flow_dir capture_rows.tcl]
source [file join $top_flow_dir clock_muxes.tcl]
