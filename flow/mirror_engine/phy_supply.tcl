# PHY supply bridges
# Each strap that pdngen ran in line with a PHY supply strip ends a few microns west of the
# PHY. A short TopMetal2 piece of the same net joins it to the strip, 5 um onto the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set layer [[ord::get_db_tech] findLayer TopMetal2]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_y0 [expr {[$phy_box yMin] + [$shape yMin]}]
      set pin_y1 [expr {[$phy_box yMin] + [$shape yMax]}]
      set joined 0
      foreach strap_wire [$net getSWires] {
        foreach strap [$strap_wire getWires] {
          if {[$strap isVia] || [$strap getTechLayer] ne $layer} continue
          if {[$strap yMin] < $pin_y0 || [$strap yMax] > $pin_y1} continue
          if {[$strap xMax] > [$phy_box xMin] || [$strap xMax] < [$phy_box xMin] - round(20 * $dbu)} continue
          odb::dbSBox_create $wire $layer [$strap xMax] [$strap yMin] \
            [expr {[$phy_box xMin] + round(5 * $dbu)}] [$strap yMax] STRIPE
          set joined 1
        }
      }
      if {!$joined} {
        utl::error FLW 903 "no strap in line with the PHY's $name pin at y [expr {$pin_y0 / double($dbu)}]"
      }
    }
  }
}
