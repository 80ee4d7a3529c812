# Before the top's global placement: corner blockages and the receive capture rows
set top_flow_dir [file normalize [file dirname [info script]]]
source [file join $top_flow_dir corner_blockages.tcl]
source [file join $top_flow_dir capture_rows.tcl]
