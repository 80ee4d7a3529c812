# Parity lane SRAM column and halos
# The banks stand in one column at the west side of the core, in facing pairs: an MX bank
# with its pins on top and an R0 bank above it with its pins at the bottom, so that one
# pin channel serves both. The logic column takes the rest of the core to the east.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set halo 10.0
set channel 70.0
set site_width 0.48
set row_height 3.78

# Banks in address order, found by their master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] == 0} {
  error "no SRAM banks found in [$block getName]"
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000.0) / 1000.0}]
}

# Column from the bottom: MX, channel, R0, then two halos to the next pair
set x [snap [expr {$core_left + $halo}] $site_width]
set y [expr {$core_bottom + $halo}]
set index 0
foreach name $banks {
  set master [[$block findInst $name] getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MX
    set y [expr {$y + $height + $channel}]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [expr {$y + $height + 2 * $halo}]
  }
  incr index
}

# Pin channels
# Each channel is fenced for the cells that belong beside its two banks: the read-data
# registers with their clock gates, and the tie cells on the banks' unused pins. Left
# open, the channels also took part of the multiply-accumulate array, and global routing
# then overflowed at the channel mouths, which every read-data and write-data bit crosses.
# The fences hold for global placement only (flow/release_fences.tcl).
for {set pair 0} {2 * $pair + 1 < [llength $banks]} {incr pair} {
  set lower [[$block findInst [lindex $banks [expr {2 * $pair}]]] getBBox]
  set upper [[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox]
  set region [odb::dbRegion_create $block "pin_channel_$pair"]
  odb::dbBox_create $region [$core xMin] [expr {[$lower yMax] + round($halo * $dbu)}] \
    [expr {[$lower xMax] + round($halo * $dbu)}] [expr {[$upper yMin] - round($halo * $dbu)}]
  set group [odb::dbGroup_create $region "pin_channel_$pair"]
  foreach inst [$block getInsts] {
    if {[regexp {^g_(read_data|bank)\\\[(\d+)\\\]} [$inst getName] -> kind bank]
        && $bank / 2 == $pair && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  puts "pin channel $pair: [llength [$group getInsts]] cells"
}
