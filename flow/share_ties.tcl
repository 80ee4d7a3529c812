# Shared tie cells
# Every flop of this kit has a reset pin, so each flop without a reset gets a tie-high
# cell of its own from the floorplan's tie repair: about one cell in five at the top.
# After global placement, the tie loads are grouped by 30 um bins and each group of up
# to 8 (the kit's fanout limit) keeps one tie cell and drops the others.
set block [ord::get_db_block]
set bin [expr {30 * [$block getDbUnitsPerMicron]}]
set groups [dict create]
set removed 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
  lassign [$inst getLocation] x y
  dict lappend groups [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $net [lindex $loads 0]]
}

dict for {key members} $groups {
  for {set start 0} {$start < [llength $members]} {incr start 8} {
    lassign [lindex $members $start] keeper keeper_net
    foreach member [lrange $members [expr {$start + 1}] [expr {$start + 7}]] {
      lassign $member inst net load
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "shared tie cells: $removed removed, [dict size $groups] bins"
