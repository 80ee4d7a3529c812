# Lane and die outline from the measured standard-cell areas (make outline)
#
# The lane is sized as in flow/parity_lane/config.mk: at LANE_UTILIZATION its core holds the
# standard cells beside the banks and their halos, 952.56 um tall. The die is sized as in
# flow/mirror_engine/config.mk: the top's cells at TOP_UTILIZATION, the four lanes with their
# halos and the PHY with its keep-out make the core's area, whose width follows at 1.6:1.
# Standard-cell area counts tree, repair, tie and antenna cells, and leaves out fill and decap.

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc standard_cell_area {block} {
  set area 0.0
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc round_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

set lane_area [standard_cell_area [load $::env(OUTLINE_LANE_DB)]]
set top [load $::env(OUTLINE_TOP_DB)]
set top_area [standard_cell_area $top]

set halo $::env(OUTLINE_HALO)
set banks $::env(OUTLINE_BANKS)

# Lane
set lane_core [round_up [expr {($lane_area / $::env(OUTLINE_LANE_UTILIZATION) + $banks * 804.48 * 211.34) / 952.56}] 0.48]
set lane_width [expr {$lane_core + 9.6}]
set lane_height 960.12

# Die
set phy [[$top findInst u_phy] getMaster]
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set phy_width [expr {[$phy getWidth] / $dbu}]
set phy_height [expr {[$phy getHeight] / $dbu}]
set keepout $::env(OUTLINE_PHY_KEEPOUT)
set core_need [expr {$top_area / $::env(OUTLINE_TOP_UTILIZATION) \
  + 4 * ($lane_width + 2 * $halo) * ($lane_height + 2 * $halo) \
  + ($phy_width + $keepout) * ($phy_height + 2 * $keepout)}]
set core_width [round_up [expr {sqrt(1.6 * $core_need)}] 0.48]
set die_width [expr {$core_width + 2 * 10.08}]
set die_height [expr {0.42 * round($die_width / 1.6 / 0.42)}]

puts [format "lane standard cells   %10.0f um2  %s" $lane_area $::env(OUTLINE_LANE_DB)]
puts [format "top standard cells    %10.0f um2  %s" $top_area $::env(OUTLINE_TOP_DB)]
puts [format "lane outline          %.2f x %.2f um at %.0f%%" $lane_width $lane_height \
  [expr {100 * $::env(OUTLINE_LANE_UTILIZATION)}]]
puts [format "die outline           %.2f x %.2f um, %.3f mm2" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}]]
puts [format "die_area_um2          %.0f" [expr {$die_width * $die_height}]]
