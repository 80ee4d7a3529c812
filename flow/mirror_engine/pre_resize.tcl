# Before repair at the top: fences released, tie cells shared
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir release_fences.tcl]
source [file join $flow_dir share_ties.tcl]
