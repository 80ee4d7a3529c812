# Register clock pins far from their leaf buffer, moved to the nearest equivalent leaf
# (a trial, not part of the flow; runs/19)
#
# The tree builder clusters sinks by location, and a register that placement put apart
# from the others, such as the lane's coefficient and load registers near the middle of
# their fanout, can end on a leaf whose buffer stands far away: on the clean-checkout
# lane of runs/19, coef_r[0] is 689 um from its leaf buffer, load_r[5] 471 and load_q[7]
# 413, 11 register pins 230 um or more. That wire gives coef_r[0] its clock slew (114 ps
# at the typical corner, 175 ps against 150 once the ECO round rerouted it).
#
# Each register clock pin farther than CLOCK_SINK_REACH um (Manhattan, cell origins) from
# its driver is joined to the nearest leaf net of the same tree within that reach: a net
# that the tree builder named clknet_*, with the same tree name after its numbers (the
# builder builds registers and other sinks as trees of their own, clknet_..._core_clk_regs
# and clknet_..._core_clk), and driven by a buffer whose chain of buffers goes back to the
# same cell or port as the pin's own leaf, so that a pin never leaves its clock gate. A leaf
# takes a pin only while it has fewer than CLOCK_SINK_FANOUT loads, the kit's fanout limit.
# A pin with no such leaf gets a leaf of its own: a CLOCK_SINK_BUFFER beside it, fed from
# the net that feeds the nearest leaf buffer of its tree, where that net has a free load.
# Prints one line a pin and a count, connects the new buffers' supplies and estimates the
# parasitics again for the repair that follows.
#
# The trial sourced it at the start of flow/post_cts.tcl, in the lane's clock tree stage,
# with CLOCK_SINK_REACH = 150, CLOCK_SINK_FANOUT = 8 and CLOCK_SINK_BUFFER = sg13g2_buf_4:
# 20 pins moved to a nearer leaf and 26 got a buffer of their own, and the lane at global
# route (scripts/grt_slack.tcl) read setup -0.21 ns and TNS -1.43 ns against -0.14 and
# -0.33 without it, hold +0.01 against -0.09 ns, since the new buffers stretch the upper
# tree's nets. The flow does not use it.

proc clock_far_sinks_root {iterm} {
  # First cell up the chain of buffers from a clock driver pin, or the port's name
  set seen 0
  while {1} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [incr seen] > 64} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} { return [$inst getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} { return port:[[lindex $bterms 0] getName] }
      return net:[$net getName]
    }
    set iterm $driver
  }
}

proc clock_far_sinks_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A new leaf buffer beside the sink, fed from the net that feeds the nearest leaf buffer of
# the sink's tree; returns the buffer's name, or "" where that net has no free load
proc clock_far_sinks_new_leaf {iterm root leaves} {
  set block [ord::get_db_block]
  set sink [[$iterm getInst] getLocation]
  set nearest ""
  set nearest_distance ""
  foreach leaf $leaves {
    lassign $leaf net location leaf_root loads
    if {$leaf_root ne $root} continue
    set d [expr {abs([lindex $sink 0] - [lindex $location 0]) + abs([lindex $sink 1] - [lindex $location 1])}]
    if {$nearest_distance eq "" || $d < $nearest_distance} {
      set nearest $net
      set nearest_distance $d
    }
  }
  if {$nearest eq ""} { return "" }
  set driver [[clock_far_sinks_driver $nearest] getInst]
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $::env(CLOCK_SINK_FANOUT)} { return "" }
  set index [incr ::clock_far_sinks_count]
  set master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  set buffer [odb::dbInst_create $block $master clock_far_sinks_buf_$index]
  set net [odb::dbNet_create $block clock_far_sinks_net_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}$sink
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  return "[$buffer getName] on [$parent getName]"
}

proc clock_far_sinks {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_SINK_REACH) * $units}]
  set fanout_limit $::env(CLOCK_SINK_FANOUT)

  # Leaf nets: tree nets that reach at least one register clock pin
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [clock_far_sinks_driver $net]
    if {$driver eq ""} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "" \
          && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers == 0} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    regsub {^clknet_(leaf_)?([0-9]+_)*} [$net getName] {} tree
    lappend leaves [list $net [[$driver getInst] getLocation] [clock_far_sinks_root $driver]/$tree $loads]
  }

  set moved 0
  set kept 0
  set buffered 0
  set done [dict create]
  foreach leaf $leaves {
    lassign $leaf net location root loads
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $done [$inst getName]]} continue
      dict set done [$inst getName] 1
      set sink [$inst getLocation]
      set distance [expr {abs([lindex $sink 0] - [lindex $location 0]) + abs([lindex $sink 1] - [lindex $location 1])}]
      if {$distance <= $reach} continue
      # The nearest leaf of the same branch with a free load
      set best ""
      set best_distance [expr {$reach + 1}]
      for {set i 0} {$i < [llength $leaves]} {incr i} {
        lassign [lindex $leaves $i] other other_location other_root other_loads
        if {$other eq $net || $other_root ne $root || $other_loads >= $fanout_limit} continue
        set d [expr {abs([lindex $sink 0] - [lindex $other_location 0]) + abs([lindex $sink 1] - [lindex $other_location 1])}]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      if {$best eq ""} {
        set added [clock_far_sinks_new_leaf $iterm $root $leaves]
        if {$added eq ""} {
          puts "clock_far_sinks: [$inst getName] stays on [$net getName], [format %.1f [expr {$distance / double($units)}]] um, no leaf of its tree with a free load within reach, and no free load on the net feeding its nearest leaf"
          incr kept
        } else {
          puts "clock_far_sinks: [$inst getName] from [$net getName] ([format %.1f [expr {$distance / double($units)}]] um) to a new leaf $added"
          incr buffered
        }
        continue
      }
      set other [lindex $leaves $best 0]
      $iterm disconnect
      $iterm connect $other
      lset leaves $best 3 [expr {[lindex $leaves $best 3] + 1}]
      puts "clock_far_sinks: [$inst getName] from [$net getName] ([format %.1f [expr {$distance / double($units)}]] um) to [$other getName] ([format %.1f [expr {$best_distance / double($units)}]] um)"
      incr moved
    }
  }
  puts "clock_far_sinks: $moved register clock pins moved to a nearer leaf, $buffered to a new leaf, $kept left (reach $::env(CLOCK_SINK_REACH) um)"
  if {$buffered > 0} {
    global_connect
  }
  estimate_parasitics -placement
  return $moved
}

clock_far_sinks
