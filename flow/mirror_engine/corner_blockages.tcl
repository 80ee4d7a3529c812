# Partial placement blockages at the lanes' inner east corners, for global placement only
#
# The east lanes' pin edges end where the spine meets the link column. In run F the
# placer filled that corner of the south-east lane to 75% and more, with the lane FIFO's
# entries, their gated clocks and the spine's buffers, and detailed routing left 160 of
# its last 168 violations in that 100 x 100 um window after ten iterations, Metal2 and
# Metal5 shorts among those cells (runs/13-top-route.rst). Global placement here keeps
# those corners of both east lanes at half the density. The detailed placer reads any
# blockage that is not soft as a hard one, so the blockages are taken out again before
# repair and legalization (flow/mirror_engine/pre_resize.tcl).
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach_west 100.0
set reach_east 120.0
set reach_out 120.0
set reach_in 60.0
foreach {name side} {u_lane_se north u_lane_ne south} {
  set box [[$block findInst $name] getBBox]
  set x [expr {[$box xMax] / $dbu}]
  if {$side eq "north"} {
    set y [expr {[$box yMax] / $dbu}]
    set region [list [expr {$x - $reach_west}] [expr {$y - $reach_in}] [expr {$x + $reach_east}] [expr {$y + $reach_out}]]
  } else {
    set y [expr {[$box yMin] / $dbu}]
    set region [list [expr {$x - $reach_west}] [expr {$y - $reach_out}] [expr {$x + $reach_east}] [expr {$y + $reach_in}]]
  }
  create_blockage -region $region -max_density 50
  puts "corner_blockages: $name [join $region { }] at 50%"
}
