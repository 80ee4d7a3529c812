# Placed lane with one logic cell moved into the lowest bank's halo and a placed copy of
# every other logic cell

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops stay single, so that the scan checks still pass
set logic {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend banks $inst
  } elseif {![$master isFiller] && ![regexp {fill|decap|sg13g2_sdf|sg13g2_df} $name]} {
    lappend logic $inst
  }
}

set bank [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks] 0]
set intruder [lindex $logic 0]
$intruder setLocation [expr {[[$bank getBBox] xMax] + 2 * $dbu}] [expr {[[$bank getBBox] yMin] + 20 * $dbu}]
puts "moved [$intruder getName] to 2 um east of [$bank getName]"

set added 0.0
foreach inst [lrange $logic 1 end] {
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master "[$inst getName]_copy"]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  set added [expr {$added + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "added %d logic cells, %.0f um2" [expr {[llength $logic] - 1}] $added]

write_db $::env(CASE_OUT)
