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

# The receive capture registers and the link clock muxes, FIRM through global placement
# (flow/mirror_engine/capture_rows.tcl, flow/mirror_engine/clock_muxes.tcl)
set released 0
foreach inst [$block getInsts] {
  if {([string match {u_link/u_link_rx/capture_fall*} [$inst getName]] || [string match {u_*_clock_mux/u_mux} [$inst getName]])
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "pre_resize: $released capture registers and clock muxes released"

# test_mode's net
# The functional constraints hold test_mode by case analysis, and the resizer leaves a net
# with a constant value alone. Run G's placement left the port driving both clock muxes
# and every reset synchronizer's bypass unbuffered, at 9.6 ns transitions, so the case
# analysis is lifted for this stage's repair. Later stages read the constraints again.
unset_case_analysis [get_ports test_mode]
