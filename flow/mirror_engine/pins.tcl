# Mirror engine pins
# Host, partner, completion, register, test, clock and reset pins go on the west edge.
# The serial pins and refclk go on the east edge on TopMetal2, each in line with its PHY
# pin and drawn through to it, because TopMetal2 is above the signal routing layers.
# Those nets are also kept from port buffering and repair, which would cut them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set phy [$block findInst u_phy]

# East edge, beside the PHY
set west {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![string match phy_* [$bterm getName]]} {
    lappend west [$bterm getName]
    continue
  }
  set box [lindex [lmap iterm [$net getITerms] {
    expr {[$iterm getInst] eq $phy ? [$iterm getBBox] : [continue]}
  }] 0]
  $net setSpecial
  $net setDoNotTouch 1
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] $die_right [$box yMax] STRIPE
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$die_right - round(2.0 * $dbu)}] [$box yMin] $die_right [$box yMax]
  $bpin setPlacementStatus FIRM
}

# West edge
set_io_pin_constraint -pin_names $west -region left:*
