# Antenna repair on a routed level, run by ORFS's make target run (mk/route_repair.mk)
#
# ANTENNA_DB    routed database, fillers in (the ECO round's 6_1_fill.odb)
# ANTENNA_SDC   its constraints, copied beside the result
# ANTENNA_REPAIR_ROUNDS  rounds of repair at most
# DESIGN_NAME, RESULTS_DIR, REPORTS_DIR, FILL_CELLS and the routing settings are ORFS's
# own. Writes RESULTS_DIR/6_1_fill.odb and .sdc, and REPORTS_DIR/6_0_antenna_before.log
# and 6_0_antenna_after.log, check_antennas on the database before and after.
#
# Each gate that check_antennas finds over the ratio gets one sg13g2_antennanp beside it.
# The diodes are legalized with every other cell locked, so that no other cell moves and
# only the nets with a new diode are routed again. The flow's repair_antennas after the
# ECO round's detailed route put 851 diodes on 483 nets of the top instead, and the
# detailed route after it stood at 364 violations from its seventh to its ninth pass, most
# of them at the south-east lane's north-east corner (runs/27).

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN_NAME)} {
  error "antenna repair: $::env(ANTENNA_DB) holds [$block getName], not $::env(DESIGN_NAME)"
}
if {![design_is_routed -verbose]} {
  error "antenna repair: $::env(ANTENNA_DB) is not completely routed"
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antenna repair: sg13g2_antennanp not found in the libraries"
}

remove_fillers

# Gates over the ratio, from check_antennas' report: each 'Pin:' block whose layers hold
# a '(VIOLATED)' line
proc violating_pins {report_file} {
  set pins {}
  set net ""
  set pin ""
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq "" || $net eq ""} {
        error "antenna repair: a violation before its net and pin in $report_file"
      }
      if {[lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    }
  }
  close $report
  return $pins
}

proc find_by_name {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] find$kind [string map {\\ ""} $name]]
  }
  if {$object eq "NULL"} {
    error "antenna repair: no [string tolower $kind] $name in the database"
  }
  return $object
}

# Detailed routing with the flow's own settings (detail_route.tcl)
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# One round: a diode beside each gate over the ratio, legalized alone, and the nets with a
# new diode routed again. Returns the number of routing violations left.
proc repair_round {round pins} {
  set block [ord::get_db_block]
  log_cmd global_route -start_incremental
  set diodes {}
  set touched {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [find_by_name Net $net_name]
    set split [string last / $pin_name]
    set inst [find_by_name Inst [string range $pin_name 0 [expr {$split - 1}]]]
    lassign [$inst getLocation] x y
    set diode [odb::dbInst_create $block $::diode_master antenna_repair_[incr ::diode_index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  puts "antenna repair: round $round, [llength $diodes] diodes on [llength $touched] nets"

  # Legalize the diodes alone
  foreach diode $diodes {
    set is_diode([$diode getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists is_diode([$inst getName])]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set reach 0
  foreach diode $diodes {
    set net [[$diode findITerm A] getNet]
    lassign [$diode getLocation] dx dy
    set best -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [[$iterm getInst] getLocation] gx gy
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best > $reach} { set reach $best }
  }
  puts "antenna repair: round $round, farthest diode [expr {$reach / double([$block getDbUnitsPerMicron])}] um from its net's nearest gate"

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_antenna_congestion_$round.rpt
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_antenna_drc_$round.rpt {*}$::arguments \
    -drc_report_iter_step 5 -verbose 1
  return [drt::detailed_route_num_drvs]
}

# Rounds until no gate is over the ratio, up to ANTENNA_REPAIR_ROUNDS, each checked by
# check_antennas on its routed wires. A round that leaves a routing violation ends them.
set diode_index 0
set violations 0
set report_file $::env(REPORTS_DIR)/6_0_antenna_before.log
check_antennas -report_file $report_file
set pins [violating_pins $report_file]
puts "antenna repair: [llength $pins] gates over the ratio"
for {set round 1} {$round <= $::env(ANTENNA_REPAIR_ROUNDS) && [llength $pins] > 0} {incr round} {
  set violations [repair_round $round $pins]
  set report_file $::env(REPORTS_DIR)/6_0_antenna_round_$round.log
  check_antennas -report_file $report_file
  set pins [violating_pins $report_file]
  puts "antenna repair: round $round left $violations routing violations and [llength $pins] gates over the ratio"
  if {$violations > 0} break
}
file copy -force $report_file $::env(REPORTS_DIR)/6_0_antenna_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set routed [design_is_routed -verbose]
if {$violations == 0 && $routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ANTENNA_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  write_db $::env(RESULTS_DIR)/6_0_antenna-failed.odb
  error "antenna repair: detailed routing left $violations violations, or nets unrouted"
}
