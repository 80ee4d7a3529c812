# Parity lane pins
# Every pin goes on the south edge under the logic column, which faces the spine once the
# lane is placed at the top (mirrored copies face it too).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# The logic column starts east of the banks and their halo
set column_left 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set column_left [expr {max($column_left, $right + 10.0)}]
  }
}

set_io_pin_constraint -pin_names [get_ports *] \
  -region [format "bottom:%.2f-%.2f" [expr {$column_left + 5.0}] [expr {$die_right - 5.0}]]
