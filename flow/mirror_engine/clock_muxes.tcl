# Link clock muxes beside the PHY's clock pins
# Each mux selects its PHY clock or, in test mode, the scan clock, and its output is the
# root of a link domain's tree. Placement alone once left the transmit mux 533 um from
# its pin, as the scan chains' order pulled it, and the clock tree stage stops on that
# (flow/mirror_engine/pre_cts.tcl). Both stand FIRM just west of the PHY's keep-out, in
# the row below the receive capture registers, through global placement, and are
# released before repair (flow/mirror_engine/pre_resize.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set right [expr {[[$phy getBBox] xMin] - round($::env(PHY_KEEPOUT) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {mux pin} {u_tx_clock_mux/u_mux tx_clk u_rx_clock_mux/u_mux rx_clk} {
  set inst [$block findInst $mux]
  lassign [[$phy findITerm $pin] getAvgXY] found pin_x pin_y
  set best ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set top [expr {$row_y + [[$row getSite] getHeight]}]
    if {$top > $pin_y - round(2 * $dbu)} continue
    if {$best eq "" || $row_y > [lindex $best 0]} {
      set best [list $row_y $row]
    }
  }
  lassign $best row_y row
  set right [expr {$right - [[$inst getMaster] getWidth]}]
  set right [expr {$right - $right % $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $right $row_y
  $inst setPlacementStatus FIRM
  puts [format "clock_muxes: %s at (%.2f, %.2f) um" $mux [expr {$right / double($dbu)}] [expr {$row_y / double($dbu)}]]
  set right [expr {$right - 4 * $site_width}]
}
