# Standard-cell power of a level from simulated activity, macros left out
source [file join [file dirname [info script]] power_names.tcl]

proc fail {message} {
  puts "CELL POWER FAIL: $message"
  exit 1
}

foreach name {DB SDC LIBERTY SAIF SCOPES RESULT MIN_ANNOTATED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(DB) $::env(SDC) $::env(LIBERTY) $::env(SAIF)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(SDC)
plain_names

# Parasitics: extracted when the level has them, else estimated from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Macros by their LEF class
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}

set scene [sta::cmd_scene]
set result [open $::env(RESULT) w]
foreach scope $::env(SCOPES) {
  if {[catch {read_saif -scope $scope $::env(SAIF)} message]} {
    fail "read_saif -scope $scope: $message"
  }

  # Share of pins that the simulation annotated
  set report [file rootname $::env(RESULT)].[string map {/ .} $scope].annotation.txt
  report_activity_annotation > $report
  set annotated 0
  set pins 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      incr pins $count
      if {$origin eq "saif"} {
        incr annotated $count
      }
    }
  }
  close $stream
  if {$pins == 0} {
    fail "no pin counts in $report"
  }
  set annotated_pct [expr {100.0 * $annotated / $pins}]
  if {$annotated_pct < $::env(MIN_ANNOTATED)} {
    fail [format "only %.1f%% of %d pins annotated from %s at scope %s" $annotated_pct $pins $::env(SAIF) $scope]
  }

  lassign [sta::design_power $scene] internal switching leakage total
  set macro_total 0.0
  set macro_internal 0.0
  set macro_switching 0.0
  set macro_leakage 0.0
  foreach macro $macros {
    lassign [sta::instance_power $macro $scene] macro_in macro_sw macro_lk macro_all
    set macro_internal [expr {$macro_internal + $macro_in}]
    set macro_switching [expr {$macro_switching + $macro_sw}]
    set macro_leakage [expr {$macro_leakage + $macro_lk}]
    set macro_total [expr {$macro_total + $macro_all}]
  }
  set cells_mw [expr {1000.0 * ($total - $macro_total)}]
  if {![string is double -strict $cells_mw] || $cells_mw <= 0.0} {
    fail "standard-cell power at scope $scope is $cells_mw"
  }
  set line [format "%s cells_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.5f macros %d macro_mw %.4f annotated_pct %.1f" \
              $scope $cells_mw [expr {1000.0 * ($internal - $macro_internal)}] \
              [expr {1000.0 * ($switching - $macro_switching)}] [expr {1000.0 * ($leakage - $macro_leakage)}] \
              [llength $macros] [expr {1000.0 * $macro_total}] $annotated_pct]
  puts $line
  puts $result $line

  # Power of each cell, for the breakdown by group (scripts/power_groups.py)
  if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    set table [open $::env(INSTANCES).[string map {/ .} $scope].tsv w]
    puts $table "instance\tcell\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || [lsearch -exact $macros $inst] >= 0} {
        continue
      }
      puts $table [join [list [get_full_name $inst] [get_name $cell] \
                           [lindex [sta::instance_power $inst $scene] 3]] \t]
    }
    close $table
  }
}
puts $result "parasitics $parasitics"
close $result
