# Floorplan and scan targets on a placed database
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL (parity_lane or
# mirror_engine), CHECK_DB (a placed .odb) and CHECK_STAGE: global for a database from
# global placement, placed for a legalized placement before the clock tree, final for the
# final layout. The level's flow settings are read from flow/LEVEL/config.mk. Prints one
# PASS or FAIL line a rule and exits 1 on any FAIL.

set level $::env(CHECK_LEVEL)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {global placed final}} {
  puts "check_floorplan: CHECK_STAGE is '$stage', not global, placed or final"
  exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# After global placement cells still overlap, so keep-outs wait for the legalized database
set legalized [expr {$stage ne "global"}]

proc keepout_result {count rule detail} {
  global legalized
  if {$legalized} {
    result [expr {$count == 0}] $rule $detail
  } else {
    puts [format "SKIP %-22s %s, judged after legalization" $rule $detail]
  }
}

proc result {ok rule detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL %-22s %s" $rule $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# A setting of the level's flow, as written in its config.mk
proc setting {name} {
  global root level
  set file [open [file join $root flow $level config.mk]]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# Standard cells, without fill and decap
proc standard_cells {{placed_only 1}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    if {$placed_only && [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend cells $inst
  }
  return $cells
}

proc macros {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
}

# Overlap area of two boxes given as {x0 y0 x1 y1} in microns
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {($width > 0 && $height > 0) ? $width * $height : 0.0}]
}

proc box {rect {grow 0.0}} {
  return [list [expr {[microns [$rect xMin]] - $grow}] [expr {[microns [$rect yMin]] - $grow}] \
               [expr {[microns [$rect xMax]] + $grow}] [expr {[microns [$rect yMax]] + $grow}]]
}

# Cells inside a macro's keep-out, counted on the given sides
proc keepout_intruders {macro distance sides} {
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set zones {}
  if {"west" in $sides} { lappend zones [list [expr {$x0 - $distance}] $y0 $x0 $y1] }
  if {"east" in $sides} { lappend zones [list $x1 $y0 [expr {$x1 + $distance}] $y1] }
  if {"south" in $sides} { lappend zones [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] $y0] }
  if {"north" in $sides} { lappend zones [list [expr {$x0 - $distance}] $y1 [expr {$x1 + $distance}] [expr {$y1 + $distance}]] }
  set count 0
  foreach inst [standard_cells] {
    set cell [box [$inst getBBox]]
    foreach zone $zones {
      if {[overlap $cell $zone] > 0.0} {
        incr count
        break
      }
    }
  }
  return $count
}

# Edge of the die that a pin lies on
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape yMin] <= [$die yMin]} { return [list south [[$shape getTechLayer] getName]] }
      if {[$shape yMax] >= [$die yMax]} { return [list north [[$shape getTechLayer] getName]] }
      if {[$shape xMin] <= [$die xMin]} { return [list west [[$shape getTechLayer] getName]] }
      if {[$shape xMax] >= [$die xMax]} { return [list east [[$shape getTechLayer] getName]] }
      return [list inside [[$shape getTechLayer] getName]]
    }
  }
  return [list unplaced none]
}

# Loads of a net, looking through buffers and delay cells that repair inserted
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] { lappend loads [list port $bterm] }
  }
  return $loads
}

# Scan flops and chains
# Each scan_in[i] leads either into a lane, whose own chain must come back out on
# scan_out[i], or through the level's scan flops (and any lockup latch) to scan_out[i].
# A chain holds at most 1,500 flops and never ends on a synchronizer's first stage.
proc scan_checks {} {
  set block [ord::get_db_block]
  set plain 0
  set scan 0
  foreach inst [standard_cells 0] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr scan
    } elseif {[string match sg13g2_df* $master]} {
      incr plain
    }
  }
  result [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain flops"

  set chained 0
  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set wanted "scan_out\[$index\]"
    set net [$bterm getNet]
    set length 0
    set last ""
    set ends {}
    while {$net ne "NULL"} {
      set next ""
      set lockup ""
      set ends {}
      foreach entry [loads_through_buffers $net] {
        lassign $entry kind load
        if {$kind eq "port"} {
          lappend ends [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        } elseif {[[$load getMTerm] getName] eq "D" && [string match scan_lockup_* [[$load getInst] getName]]} {
          set lockup [$load getInst]
        } elseif {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
          set lane_out [string map {scan_in scan_out} [[$load getMTerm] getName]]
          set next_net [[[$load getInst] findITerm $lane_out] getNet]
          set ends [lmap end [loads_through_buffers $next_net] {
            expr {[lindex $end 0] eq "port" ? [[lindex $end 1] getName] : [continue]}
          }]
          set last [$load getInst]
        }
      }
      # A lockup latch between clock branches passes the chain on without a stage
      if {$next eq "" && $lockup ne "" && $length <= 20000} {
        set net [[$lockup findITerm Q] getNet]
        continue
      }
      if {$next eq "" || $length > 20000} break
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set through_lane [expr {$last ne "" && [[$last getMaster] isBlock]}]
    if {$wanted ni $ends || $length > 1500 || (!$through_lane && $length == 0)
        || (!$through_lane && [string match *stage1* [$last getName]])} {
      lappend broken "$index"
    }
    incr chained $length
    lappend lengths [expr {$through_lane ? "lane" : $length}]
  }
  result [expr {$scan > 0 && $chained == $scan && [llength $broken] == 0}] scan_chains \
    "$chained of $scan scan flops on chains ($lengths), broken: [llength $broken] $broken"
}

# Routing layers from the flow settings, and every pin at or below the top layer
proc layer_checks {top_layer} {
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set setting [setting MAX_ROUTING_LAYER]
  result [expr {$setting eq $top_layer}] routing_layer "MAX_ROUTING_LAYER $setting, wanted $top_layer"
  set above 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match phy_* [$bterm getName]]} continue
    lassign [pin_side $bterm] side layer
    if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $limit} { incr above }
  }
  result [expr {$above == 0}] pin_layers "$above signal pins above $top_layer"
}

if {$level eq "parity_lane"} {
  # Utilization over the core less the banks and their 10 um halos
  set core [box [$block getCoreArea]]
  set blocked 0.0
  foreach macro [macros] {
    set blocked [expr {$blocked + [overlap $core [box [$macro getBBox] 10.0]]}]
  }
  lassign $core x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
  set area 0.0
  foreach inst [standard_cells 0] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $free}]
  set detail [format "%.1f%% of %.0f um2 outside the banks and halos" $utilization $free]

  # The target of 52% within 3 counts the clock tree and every repair. A legalized lane
  # lacks the cells that the tree stage, global route and the ECO round add, which made the
  # final lane's cell area 1.153 times the placed lane's, so before the tree both figures
  # are divided by that factor.
  set growth 1.153
  switch $stage {
    final {
      result [expr {abs($utilization - 52.0) <= 3.0}] utilization "$detail (target 52% within 3)"
    }
    placed {
      set target [expr {52.0 / $growth}]
      set margin [expr {3.0 / $growth}]
      result [expr {abs($utilization - $target) <= $margin}] utilization \
        [format "%s (target %.1f%% within %.1f before the tree, 52%% within 3 final)" $detail $target $margin]
    }
    default {
      puts [format "SKIP %-22s %s, before legalization and repair" utilization $detail]
    }
  }

  # Banks: one column of facing pairs, MX below R0, 70 um pin channels, clear halos
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [macros]]
  set column [lsort -unique [lmap bank $banks {[$bank getBBox] xMin}]]
  set orientations [lmap bank $banks {$bank getOrient}]
  set wanted {}
  for {set index 0} {$index < [llength $banks]} {incr index} {
    lappend wanted [expr {$index % 2 == 0 ? "MX" : "R0"}]
  }
  result [expr {[llength $column] == 1 && $orientations eq $wanted}] macro_orientation \
    "[llength $banks] banks, [llength $column] column, $orientations"
  set channels {}
  for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
    set gap [microns [expr {[[[lindex $banks [expr {$index + 1}]] getBBox] yMin] - [[[lindex $banks $index] getBBox] yMax]}]]
    lappend channels [format %.1f $gap]
  }
  set channel_ok [expr {[llength $channels] > 0}]
  foreach gap $channels {
    if {$gap < 60.0 || $gap > 80.0} { set channel_ok 0 }
  }
  result $channel_ok pin_channels "channels $channels um (about 70)"
  set intruders 0
  foreach bank $banks {
    incr intruders [keepout_intruders $bank 10.0 {west east south north}]
  }
  keepout_result $intruders bank_halos "$intruders cells within 10 um of a bank"

  # Pins on the south edge, east of the SRAM column
  set column_right [expr {[microns [lindex $column 0]] + [microns [[[lindex $banks 0] getMaster] getWidth]] + 10.0}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side layer
    if {$side ne "south" || [microns [[$bterm getBBox] xMin]] < $column_right} {
      lappend misplaced [$bterm getName]
    }
  }
  result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off the south edge of the logic column [lrange $misplaced 0 4]"

  layer_checks Metal5
} else {
  # PHY on the east edge at mid-height, with its keep-out and a routing blockage over it
  set phy [$block findInst u_phy]
  set die [box [$block getDieArea]]
  set core [box [$block getCoreArea]]
  lassign [box [$phy getBBox]] px0 py0 px1 py1
  set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
  set centred [expr {abs(($py0 + $py1) / 2.0 - $middle) < 5.0}]
  set eastern [expr {abs($px1 - [lindex $core 2]) < 20.0}]
  result [expr {[$phy getOrient] eq "R0" && $centred && $eastern}] phy_place \
    [format "u_phy %s at %.1f %.1f" [$phy getOrient] $px0 $py0]
  set intruders [keepout_intruders $phy 25.0 {west south north}]
  keepout_result $intruders phy_keepout "$intruders cells within 25 um of the PHY"
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[overlap [box [$obstruction getBBox]] [list $px0 $py0 $px1 $py1]] > 0.0} { incr covered }
  }
  result [expr {$covered > 0}] phy_route_block "$covered routing blockages over the PHY"

  # Lanes: two above and two below the spine, mirrored so that their pins face it, channels
  # of 60 um at most, and their 10 um halos clear of cells
  set wanted {u_lane_nw R0 u_lane_ne MY u_lane_sw MX u_lane_se R180}
  set orient_ok 1
  set found {}
  foreach {name orient} $wanted {
    set lane [$block findInst $name]
    if {$lane eq "NULL" || [$lane getOrient] ne $orient} { set orient_ok 0 }
    if {$lane ne "NULL"} { lappend found "$name [$lane getOrient]" }
  }
  result $orient_ok lane_orientation [join $found ", "]
  if {$orient_ok} {
    foreach name {nw ne sw se} {
      set $name [box [[$block findInst u_lane_$name] getBBox]]
    }
    set channels [list [expr {[lindex $ne 0] - [lindex $nw 2]}] [expr {[lindex $se 0] - [lindex $sw 2]}]]
    result [expr {min([lindex $channels 0], [lindex $channels 1]) > 0.0
                  && max([lindex $channels 0], [lindex $channels 1]) <= 60.0}] lane_channels "channels $channels um"
    set spine [expr {min([lindex $nw 1], [lindex $ne 1]) - max([lindex $sw 3], [lindex $se 3])}]
    set facing 1
    foreach name {nw ne sw se} {
      set lane [$block findInst u_lane_$name]
      lassign [box [$lane getBBox]] lx0 ly0 lx1 ly1
      foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_y [microns [[$iterm getBBox] yMin]]
        if {[string index $name 0] eq "n" ? $pin_y > $ly0 + 5.0 : $pin_y < $ly1 - 5.0} { set facing 0 }
      }
    }
    result [expr {$facing && $spine > 0.0}] lane_pins_to_spine [format "spine %.1f um, every lane pin on the edge facing it: %s" $spine [expr {$facing ? "yes" : "no"}]]
  }
  set intruders 0
  foreach name {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set lane [$block findInst $name]
    if {$lane ne "NULL"} { incr intruders [keepout_intruders $lane 10.0 {west east south north}] }
  }
  keepout_result $intruders lane_halos "$intruders cells within 10 um of a lane"

  # Utilization of the top's own cells over the core less the macros, halos and keep-out
  set blocked [overlap $core [list [expr {$px0 - 25.0}] [expr {$py0 - 25.0}] $px1 [expr {$py1 + 25.0}]]]
  foreach macro [macros] {
    if {$macro ne $phy} { set blocked [expr {$blocked + [overlap $core [box [$macro getBBox] 10.0]]}] }
  }
  lassign $core x0 y0 x1 y1
  set area 0.0
  foreach inst [standard_cells 0] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "INFO %-22s %.1f%% of %.0f um2" utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0) - $blocked)}] [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]]

  # Pins: host, completions and registers west, serial pins east on TopMetal2
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side layer
    set name [$bterm getName]
    if {[string match phy_* $name]} {
      if {$side ne "east" || $layer ne "TopMetal2"} { lappend misplaced $name }
    } elseif {$side ne "west"} {
      lappend misplaced $name
    }
  }
  result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins on the wrong side [lrange $misplaced 0 4]"

  layer_checks TopMetal1
}

scan_checks

if {$failures > 0} {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check_floorplan $level: PASS"
