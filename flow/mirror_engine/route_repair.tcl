# Routing repair of the top's ECO round, run by ORFS's make target run (mk/route_repair.mk)
#
# REPAIR_DB    the round's database after its first detailed route (6_0_eco_routed.odb)
# REPAIR_DRC   that route's violation report
# ECO_SDC      the routed top's constraints
# Writes RESULTS_DIR/6_1_fill.odb and .sdc, as a clean round does.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(REPAIR_DB)
log_cmd read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Nets of the violations
# The report escapes bus brackets, and the database may hold a name either way.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route repair: no net $name of $::env(REPAIR_DRC) in the database"
  }
  return $net
}

set violations {}
set report [open $::env(REPAIR_DRC)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    set names {}
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend violations [list $names [expr {round(($x0 + $x1) * 500)}] [expr {round(($y0 + $y1) * 500)}]]
  }
}
close $report
if {[llength $violations] == 0} {
  error "route repair: no violation in $::env(REPAIR_DRC)"
}

set nets {}
set supply_shorts {}
foreach violation $violations {
  lassign $violation names x y
  set supply 0
  set signals {}
  foreach name $names {
    set net [find_net $block $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      set supply 1
    } else {
      lappend signals $net
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {$supply} {
    foreach net $signals {
      lappend supply_shorts [list $net $x $y]
    }
  }
}
if {[llength $nets] == 0} {
  error "route repair: no signal net in $::env(REPAIR_DRC)"
}

# Cells beside a short against a supply
# Such a short sits at a strap's via stack between two rows, where the router finds no way
# across the rail, so the net's cells within 4 um of it move 6 um off to the side they
# stand on, and every net of a cell that then moves is routed again.
set positions [dict create]
foreach inst [$block getInsts] {
  dict set positions [$inst getName] [$inst getLocation]
}
set moved 0
foreach short $supply_shorts {
  lassign $short net x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$box xMax] < $x - 4000 || [$box xMin] > $x + 4000 || [$box yMax] < $y - 4000 || [$box yMin] > $y + 4000} continue
    if {[$inst getPlacementStatus] ni {PLACED LEGAL}} continue
    lassign [$inst getLocation] left bottom
    set step [expr {([$box xMin] + [$box xMax]) / 2 < $x ? -6000 : 6000}]
    puts "route repair: moving [$inst getName] by [expr {$step / 1000.0}] um from the short on [$net getName]"
    $inst setLocation [expr {$left + $step}] $bottom
    incr moved
  }
}
if {$moved > 0} {
  log_cmd detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[dict exists $positions [$inst getName]] && [dict get $positions [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
}

# Reroute those nets
log_cmd global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_repair_congestion.rpt

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  {*}$additional_args
set left_over [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_repair_antennas.log

# Fill and result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set routed [design_is_routed -verbose]
puts "route repair: $moved cells moved, [llength $nets] nets rerouted, $left_over violations left"
if {$left_over > 0 || !$routed} {
  write_db $::env(RESULTS_DIR)/6_0_repair-failed.odb
  error "route repair: $left_over violations left, nets routed: $routed ($::env(REPORTS_DIR)/6_0_repair_drc.rpt)"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
