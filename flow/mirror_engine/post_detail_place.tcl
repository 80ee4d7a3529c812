# After detailed placement at the top: setup repair, then its rebuffer chains undone
# Setup repair strings single-fanout rebuffer cells along side paths and can stop on them:
# at the top's second placement a chain of 24 sat on the worst path, and taking the 73
# rebuffer cells out gained 0.19 ns there. They are removed by name (an empty list would
# strip every buffer), and the paths are repaired again by sizing and cloning alone.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir place_repair.tcl]

set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *rebuffer* [$inst getName]]} {
    lappend rebuffers [$inst getName]
  }
}
puts "rebuffer cells removed: [llength $rebuffers]"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
  detailed_placement
  check_placement
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
}
