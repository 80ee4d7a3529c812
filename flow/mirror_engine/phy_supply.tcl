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

# East-edge feed points
# Sign-off draws the PHY's whole supply current at the middle of its VDD and VSS strips,
# 270 um from the bridges at their west ends, which read 1.76% of drop on the strips
# alone (runs/19). Each strip is therefore also carried on to the die's east edge, where
# it becomes a block pin, so that the chip's grid feeds it from both ends. The pin covers
# the whole piece, 15 um from the strip's end to the edge, so that the drop analysis finds
# grid nodes inside it. Sign-off's VDD drop script from runs/19, rerun on that final top
# with these pieces and pins added, read 0.87% at the PHY against 1.76%.
set die_right [[$block getDieArea] xMax]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_x1 [expr {[$phy_box xMin] + [$shape xMax]}]
      set pin_y0 [expr {[$phy_box yMin] + [$shape yMin]}]
      set pin_y1 [expr {[$phy_box yMin] + [$shape yMax]}]
      set feed_x0 [expr {$pin_x1 - round(5 * $dbu)}]
      odb::dbSBox_create $wire $layer $feed_x0 $pin_y0 $die_right $pin_y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $feed_x0 $pin_y0 $die_right $pin_y1
      $bpin setPlacementStatus FIRM
    }
  }
}
