# Before repair at the top: fences released, tie cells shared
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir release_fences.tcl]
source [file join $flow_dir share_ties.tcl]

# The corner blockages served global placement only (flow/mirror_engine/corner_blockages.tcl)
set partial 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "pre_resize: $partial partial blockages removed"
