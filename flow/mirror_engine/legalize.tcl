# Legalization at the top
# Repair buffers each long net along its straight line, and at the top that line often
# crosses a lane, so a new buffer can land up to 650 um inside one. The legalizer then
# moved such cells up to 1,500 um (runs/19), and they were timed where repair had put them.
# Before each legalization, every movable cell inside a block's outline and halo or a hard
# blockage is moved to the nearest free point within the core, and legalization keeps its reach to
# DETAIL_PLACEMENT_ARGS (flow/mirror_engine/config.mk), which the stock flow passes only
# to the placement stage's own call (later stages read it as LEGALIZE_ARGS). The stock command is kept under another name.
proc ::move_out_of_blocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]

  # Obstacles: the blocks with their halos, and the hard placement blockages (the channels
  # between the lanes, the west column's ends, the PHY keep-out)
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    set y [$box yMin]
    set start_x $x
    set start_y $y

    # Out of one obstacle at a time, to the nearest side that is free, or else to the
    # nearest side within the core, from where the next pass goes on
    for {set pass 0} {$pass < 4} {incr pass} {
      set inside [::obstacle_at $obstacles $x $y $width $height]
      if {$inside eq ""} break
      lassign $inside x0 y0 x1 y1
      set best ""
      set fallback ""
      foreach candidate [list [list [expr {$x0 - $width}] $y] [list $x1 $y] \
                              [list $x [expr {$y0 - $height}]] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {[::obstacle_at $obstacles $cx $cy $width $height] eq ""} {
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
        } elseif {$fallback eq "" || $distance < [lindex $fallback 0]} {
          set fallback [list $distance $cx $cy]
        }
      }
      if {$best ne ""} {
        lassign $best distance x y
        break
      }
      if {$fallback eq ""} break
      lassign $fallback distance x y
    }
    if {$x != $start_x || $y != $start_y} {
      $inst setLocation $x $y
      set farthest [expr {max($farthest, abs($x - $start_x) + abs($y - $start_y))}]
      incr moved
    }
  }
  puts [format "legalize: %d cells moved out of blocks and blockages, farthest %.1f um" $moved [expr {$farthest / double($dbu)}]]
  return $moved
}

proc ::obstacle_at {obstacles x y width height} {
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $obstacle
    }
  }
  return ""
}

if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    ::move_out_of_blocks
    if {[lsearch -exact $args -max_displacement] < 0} {
      if {[info exists ::env(LEGALIZE_ARGS)]} {
        lappend args {*}$::env(LEGALIZE_ARGS)
      } else {
        lappend args {*}$::env(DETAIL_PLACEMENT_ARGS)
      }
    }
    ::stock_detailed_placement {*}$args
  }
}
