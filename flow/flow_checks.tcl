# Flow checks after global placement
# Each of these stops the flow: a constraint that matches nothing, an endpoint that no
# constraint reaches, a macro off its legal place, and a supply pin or grid shape that is
# not connected. The timer only warns about the first two, so the constraints are read
# again here with their messages captured.
#
# Run alone, for a further mode, it reads CHECK_LIBS and CHECK_DB and checks CHECK_SDC.
# Each mode needs a session of its own, because one mode's disabled arcs stay in force
# when the next mode's file is read.

if {[info exists ::env(CHECK_DB)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Ports wired only to a macro's analog pins (the PHY's serial pins and refclk) carry no
# timing, so check_setup's lists of ports without delays may name them and nothing else.
set analog_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set analog 1
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "ANALOG"} { set analog 0 }
  }
  if {$analog} { lappend analog_ports [$bterm getName] }
}

foreach sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(LEVEL_SDC)}] {
  utl::teeStringBegin
  read_sdc $sdc_file
  check_setup -verbose
  set report [utl::teeStringEnd]
  set warning ""
  foreach line [concat [split $report "\n"] [list END]] {
    if {$warning ne "" && ![string match "  *" $line]} {
      if {[llength $objects] == 0 || [llength [lmap name $objects {expr {$name in $analog_ports ? [continue] : $name}}]] > 0} {
        lappend failures "[file tail $sdc_file]: $warning"
      }
      set warning ""
    }
    if {[regexp {^\[WARNING STA-\d+\]} $line]} {
      lappend failures "[file tail $sdc_file]: $line"
    } elseif {[regexp {^Warning: } $line]} {
      set warning $line
      set objects {}
    } elseif {$warning ne ""} {
      lappend objects [string trim $line]
    }
  }
}

# Macros
# Every macro is fixed, inside the core, on the manufacturing grid and clear of the others
# by the halo.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIXED LOCKED}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$gap_x < $halo && $gap_y < $halo} {
      lappend failures "macros $name and [$other getName] are closer than the halo"
    }
  }
}

# Supplies
# Port buffers are new since the grid was built, so the stored connection rules are
# applied again first. A pin that they do not cover stays unconnected and fails.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}

foreach failure $failures {
  puts "FLOW CHECK: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 902 "[llength $failures] flow checks failed"
}
puts "Flow checks passed"
