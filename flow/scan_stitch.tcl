# Scan chains
# The level's own chains run from scan_in[i] to scan_out[i] for every scan_out bit that
# the RTL ties low (at the top, the others pass through the lanes). The scan flops are
# ordered along a serpentine of 40 um rows, so that each chain covers a compact strip, and
# cut into chains of equal length.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Chains left to the flow
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# Scan flops along the serpentine
set row_height [expr {40 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set x [expr {$row % 2 == 0 ? [$box xMin] : -[$box xMin]}]
  lappend flops [list $row $x $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
if {$length > 1500} {
  utl::warn FLW 901 "[llength $flops] scan flops on [llength $chains] chains make $length a chain, over 1500"
}

# A net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[string map {/ _ \[ _ \] _ $ _} [[$iterm getInst] getName]]"]
    $iterm connect $net
  }
  return $net
}

foreach index $chains {
  set start [expr {[lsearch -exact $chains $index] * $length}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]

  # A chain never ends on a synchronizer's first stage, so its last flop is swapped with
  # the nearest one before it that is not a first stage.
  set last [expr {[llength $members] - 1}]
  for {set swap $last} {$swap > 0 && [string match *stage1* [[lindex $members $swap] getName]]} {incr swap -1} {}
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap]
    lappend members $moved
  }

  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net [$inst findITerm Q]]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [[[$port getNet] getFirstOutput] getInst]
  $port disconnect
  $port connect $previous
  set tie_net [[$tie findITerm L_LO] getNet]
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $index: [llength $members] flops"
}
