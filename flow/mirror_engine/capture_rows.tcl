# Receive capture rows
# The 288 falling-edge capture registers stand in a fence along the PHY's receive data pins,
# just outside its keep-out, so that each PHY pin reaches its register over a short wire
# and the capture clock's tree stays small. At 16.8 um a register they need about 4,840 um
# of row (18,300 um2), so a band CAPTURE_BAND_WIDTH wide over the pins' 372 um holds them
# at about 40%, under the placement density. At 80 um (62%) global placement diverged
# (GPL-0307). The retime registers and their compares stand beside it. Like the other
# fences, it steers global placement only (flow/release_fences.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]

set low ""
set high ""
foreach iterm [$phy getITerms] {
  if {![string match rx_data* [[$iterm getMTerm] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$low eq "" || $y < $low} { set low $y }
  if {$high eq "" || $y > $high} { set high $y }
}
if {$low eq ""} {
  error "capture_rows: u_phy has no rx_data pins"
}

set x1 [expr {[$phy_box xMin] - round($::env(PHY_KEEPOUT) * $dbu)}]
set x0 [expr {$x1 - round($::env(CAPTURE_BAND_WIDTH) * $dbu)}]
set y0 [expr {$low - round(5 * $dbu)}]
set y1 [expr {$high + round(5 * $dbu)}]

set region [odb::dbRegion_create $block capture_rows]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region capture_rows]
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_link/u_link_rx/capture_fall*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $group addInst $inst
    incr count
  }
}
if {$count != 288} {
  error "capture_rows: $count capture registers, not 288"
}
puts [format "capture_rows: %d registers in (%.1f %.1f) to (%.1f %.1f) um" $count \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
