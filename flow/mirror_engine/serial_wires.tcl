# Serial and reference clock nets as routed signal wires
# flow/mirror_engine/pins.tcl draws these nets as special TopMetal2 stripes, so that the
# router, which stops at TopMetal1, leaves them alone. Extraction skips special nets, so
# before the final database each stripe becomes an ordinary wire of the same shape. The
# routed top stays as drawn for its ECO round, which routes again, and the round's final
# stage converts them (mk/eco.mk).
if {$::env(FLOW_VARIANT) eq "base"} {
  puts "serial wires: left special for the ECO round"
  return
}

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half_width [expr {[$layer getWidth] / 2}]
set converted 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match phy_* [$bterm getName]] || ![$net isSpecial]} continue
  if {[$net getSigType] in {POWER GROUND}} continue

  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        utl::error FLW 904 "[$net getName] has a special shape that is not a TopMetal2 stripe"
      }
      if {[$box getDY] != [$layer getWidth]} {
        utl::error FLW 905 "[$net getName] stripe is [$box getDY] high, not TopMetal2's width"
      }
      lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbSWire_destroy $swire
  }
  if {[llength $stripes] != 1} {
    utl::error FLW 906 "[$net getName] has [llength $stripes] stripes, not one"
  }

  lassign [lindex $stripes 0] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x0 + $half_width}] $y
  $encoder addPoint [expr {$x1 - $half_width}] $y
  $encoder end
  incr converted
}
puts "serial wires: $converted nets on TopMetal2 as routed signal wires"
