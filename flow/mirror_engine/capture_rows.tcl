# Receive capture rows
# The 288 falling-edge capture registers stand in rows along the PHY's receive data pins,
# just outside its keep-out, so that each PHY pin reaches its register over a short wire
# and the capture clock's tree stays small. Each register goes into the row level with its
# pin, three to a row, CAPTURE_COLUMN um apart: the 288 pins span 362 um, which is 96 rows
# of three. The gaps leave room for the retime registers and their compares. The registers
# are placed FIRM before global placement and released to it before repair
# (flow/mirror_engine/pre_resize.tcl). A fence for them was tried first: the placer saw no
# free area in it (GPL-0302, a density of -0.01) and diverged (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set column [expr {round($::env(CAPTURE_COLUMN) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set right [expr {[$phy_box xMin] - round($::env(PHY_KEEPOUT) * $dbu)}]

# Registers by the height of their PHY pin
set captures {}
foreach inst [$block getInsts] {
  if {![string match {u_link/u_link_rx/capture_fall*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set pin_y ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm getInst] eq $phy} {
      lassign [$iterm getAvgXY] found x pin_y
    }
  }
  if {$pin_y eq ""} {
    error "capture_rows: [$inst getName] is not fed by a PHY pin"
  }
  lappend captures [list $pin_y $inst]
}
if {[llength $captures] != 288} {
  error "capture_rows: [llength $captures] capture registers, not 288"
}

# Rows by their height
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

proc row_at {rows y} {
  set best [lindex $rows 0]
  foreach entry $rows {
    if {abs([lindex $entry 0] - $y) < abs([lindex $best 0] - $y)} {
      set best $entry
    }
  }
  return $best
}

# Three to a row, the lowest pins first
set index 0
set used [dict create]
foreach entry [lsort -integer -index 0 $captures] {
  lassign $entry pin_y inst
  lassign [row_at $rows $pin_y] row_y row
  while {[dict exists $used $row_y] && [dict get $used $row_y] >= 3} {
    lassign [row_at $rows [expr {$row_y + [[$row getSite] getHeight]}]] row_y row
  }
  set slot [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : 0}]
  dict set used $row_y [expr {$slot + 1}]
  set width [[$inst getMaster] getWidth]
  set x [expr {$right - ($slot + 1) * $column + ($column - $width) / 2}]
  set x [expr {$x - $x % $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "capture_rows: %d registers in %d rows west of x %.1f um" $index [dict size $used] \
  [expr {$right / double($dbu)}]]
