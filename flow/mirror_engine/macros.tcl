# Mirror engine lanes and PHY
# The lanes stand two above and two below the spine, mirrored so that every logic column
# faces the die's vertical centre line and every pin edge faces the spine. They sit on the
# core's north and south edges, so the spine takes all the height that they leave: logic
# in strips beyond the lanes could only route through the channel between them, whose
# vertical tracks overflowed at the first global route. The PHY sits on the east edge at
# mid-height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc snap {value pitch} {
  return [expr {round(round($value / $pitch) * $pitch * 1000.0) / 1000.0}]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lanes
# The lanes' edges are set against global routing's gcell grid, 7.2 um squares (15 Metal2
# pitches) from the die's origin. A lane edge that leaves a gcell only a sliver free makes
# that gcell's capacity almost nil while the wires along the edge still need it: in run H
# the north-east lane's east edge ended 0.48 um short of a grid line and the south-east
# lane's pin edge 0.54 um short of one, and global routing's 20 edges over capacity and
# 238 of the 248 detailed routing violations sat at those two corners. So:
# - the east lanes' east edge, along the link column, is on a grid line nearest to where
#   the west column and the channel put it, and the west lanes follow at the channel's
#   width (the west column changes by 3.6 um at most);
# - each pin edge, facing the spine, reaches LANE_OVERHANG past a grid line into the
#   spine's gcells, so that the pins (0.72 um deep) stand in a gcell that is free but for
#   that strip. The south lanes stand just above the core's bottom and the north lanes
#   just below its top, within their halos.
set gcell 7.2
set overhang 1.08
lassign [size_of u_lane_nw] lane_width lane_height
set channel [snap $::env(LANE_CHANNEL) 0.48]
set east_edge [snap [expr {$core_left + [snap $::env(WEST_COLUMN) 0.48] + 2 * $lane_width + $channel}] $gcell]
set east_x [expr {$east_edge - $lane_width}]
set west_x [expr {$east_x - $channel - $lane_width}]
set core_top [expr {[$core yMax] / double($dbu)}]
set south_y [snap [expr {$gcell * ceil(($core_bottom + $lane_height - $overhang) / $gcell) + $overhang - $lane_height}] 0.005]
set north_y [snap [expr {$gcell * floor(($core_top - $lane_height + $overhang) / $gcell) - $overhang}] 0.005]
puts [format "Lanes: west x %.3f, east x %.3f, south y %.3f, north y %.3f um" $west_x $east_x $south_y $north_y]

place_macro -macro_name u_lane_nw -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_lane_ne -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_lane_sw -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_lane_se -location [list $east_x $south_y] -orientation R180

# Channel between the lanes
# The channel beside the lanes leads only to the core's edge, so no cell belongs in it: a
# cell there could route out only through the channel's mouth. A soft blockage was not
# enough, since repair and legalization ignore it and put flops and buffers deep inside,
# whose nets then crossed the lanes at the third placement's trial global route. The
# blockage is hard.
foreach y [list $south_y $north_y] {
  odb::dbBlockage_create $block \
    [expr {round(($west_x + $lane_width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round(($y + $lane_height) * $dbu)}]
}

# West column beyond the spine
# The lanes close every routing layer that the top uses, so a cell in the west column
# beside a lane reaches the rest of the core only through the spine's mouth. At the first
# global route of the top (runs/11) the placer had filled the column's far ends with
# receive FIFO and slice cells wired to the link column, and their nets crossed the north
# lanes on 8,227 edges without capacity. The column is kept to the spine's height and
# WEST_REACH above and below it, where its cells reach the mouth within a short detour.
set west_reach 300.0
set spine_bottom [expr {$south_y + $lane_height + $::env(MACRO_HALO)}]
set spine_top [expr {$north_y - $::env(MACRO_HALO)}]
set column_right [expr {round($west_x * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  $column_right [expr {round(($spine_bottom - $west_reach) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [expr {round(($spine_top + $west_reach) * $dbu)}] \
  $column_right [$core yMax]

# PHY
# Its y is kept on the 4 um TopMetal2 track pitch, so that its serial pins line up with
# the die pins beside it.
lassign [size_of u_phy] phy_width phy_height
set phy_x [expr {$core_right - $phy_width}]
set phy_y [snap [expr {$middle - $phy_height / 2.0}] 4.0]
place_macro -macro_name u_phy -location [list $phy_x $phy_y] -orientation R0

# PHY keep-out
# Cells stay 25 um away on its west, north and south sides. The east side is the core edge.
set keepout $::env(PHY_KEEPOUT)
set phy_box [[$block findInst u_phy] getBBox]
odb::dbBlockage_create $block \
  [expr {[$phy_box xMin] - round($keepout * $dbu)}] [expr {[$phy_box yMin] - round($keepout * $dbu)}] \
  [$core xMax] [expr {[$phy_box yMax] + round($keepout * $dbu)}]

# Routing blockage over the PHY
# Every layer is closed over the PHY. The west signal pins on Metal3 and the supply strips
# at the north and south ends on TopMetal2 stay open, as in its own obstructions.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set x0 [$phy_box xMin]
  set y0 [$phy_box yMin]
  set y1 [$phy_box yMax]
  if {[$layer getName] eq "Metal3"} {
    set x0 [expr {$x0 + round(1.6 * $dbu)}]
  }
  if {[$layer getName] eq "TopMetal2"} {
    set y0 [expr {$y0 + round(28.0 * $dbu)}]
    set y1 [expr {$y1 - round(28.0 * $dbu)}]
  }
  odb::dbObstruction_create $block $layer $x0 $y0 [$phy_box xMax] $y1
}
