# Mirror engine power grid
# Cell rails on Metal1 hang from TopMetal1 straps under TopMetal2 straps, which run west
# to east across the die and are the block's supply pins. The lanes join the TopMetal2
# straps from their own TopMetal1 pins. The PHY gets no grid over it, only straps onto
# its supply pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set phy_y [expr {[$phy_box yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_phy$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_phy$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The PHY's supply pins are 10 um strips on TopMetal2 at its south end (VSS, then VDD
# 14 um higher) and its north end (VDD, then VSS). The regular straps are offset to keep
# 10 um clear of those strips, and one 6 um strap a rail runs in line with each strip
# (10 um straps 4 um apart lost one of the pair in pdngen). The grid stops short of the
# PHY, so flow/mirror_engine/phy_supply.tcl bridges those straps onto its pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
set strap_offset [expr {fmod($phy_y + 80.0 - $core_bottom, 120.0)}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 120.0 -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -nets VSS -width 6.0 -pitch 890.0 -offset [expr {$phy_y + 5.0 - $core_bottom}]
add_pdn_stripe -grid top -layer TopMetal2 -nets VDD -width 6.0 -pitch 862.0 -offset [expr {$phy_y + 19.0 - $core_bottom}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lane grid
define_pdn_grid -name lanes -macro -cells parity_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Analog supply
# VDDA and VSSA come from east-edge pins on 20 um straps, one onto each PHY pin. The PHY
# stands R0, so its pin shapes only shift by its origin. At the
# kit's 16 mA/um on TopMetal2 a strap carries 320 mA, four times the PHY's 80 mA.
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die_right [[$block getDieArea] xMax]
foreach name {VDDA VSSA} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType [expr {$name eq "VDDA" ? "POWER" : "GROUND"}]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set y0 [expr {[$phy_box yMin] + [$shape yMin]}]
      set y1 [expr {[$phy_box yMin] + [$shape yMax]}]
      odb::dbSBox_create $wire $layer [expr {[$phy_box xMin] + [$shape xMin]}] $y0 $die_right $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$die_right - round(2.0 * $dbu)}] $y0 $die_right $y1
      $bpin setPlacementStatus FIRM
    }
  }
}
