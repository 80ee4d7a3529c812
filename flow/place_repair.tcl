# Setup repair at placement
# The stock place stage fixes only slew and load. Setup is repaired here as well, on the
# legalized placement, and the few cells that repair adds or resizes are legalized again.
# Hold waits for the built tree. A level whose RTL is still far off its clock sets
# PLACE_REPAIR_ITERATIONS, so that the placed database is written in bounded time.
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_ITERATIONS)]} {
  repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
