# ECO round on a routed level, run by ORFS's make target run (mk/eco.mk)
#
# ECO_DB, ECO_SDC   routed database and its constraints
# ECO_RC_SLOW       resistance, coupling and ground capacitance factors on RCX_RULES, slow corner
# ECO_RC_FAST       the same for the fast corner
# ECO_CLOCK_SLEW    slow-corner slew (ns) above which a register clock pin is repaired
# ECO_CLOCK_BUFFER  buffer put in front of such a pin when its driver is already the largest
# ECO_CLOCK_SIZES   buffers that the clock tree may use, smallest first
# DESIGN_NAME, CORNERS, RESULTS_DIR, REPORTS_DIR and the repair and routing settings are
# ORFS's own. Writes RESULTS_DIR/6_1_fill.odb and .sdc, and REPORTS_DIR/6_0_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)
log_cmd read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN_NAME)} {
  error "ECO: $::env(ECO_DB) holds [$block getName], not $::env(DESIGN_NAME)"
}
if {![design_is_routed -verbose]} {
  error "ECO: $::env(ECO_DB) is not completely routed"
}

# Parasitics of the routed wires, one extraction a corner
# Each extraction runs in a session of its own (scripts/level_parasitics.tcl), because
# extraction reorders the wires in the database, and the detailed router then misreads
# them as shorts and non-orthogonal wires (DRT-1010).
set parasitics_script [file join [file dirname [file normalize [info script]]] .. scripts level_parasitics.tcl]

proc read_parasitics {database stem} {
  foreach corner $::env(CORNERS) {
    set spef $::env(OBJECTS_DIR)/$stem.$corner.spef
    set ::env(PARASITICS_DB) $database
    set ::env(PARASITICS_RULES) $::env(RCX_RULES)
    set ::env(PARASITICS_RC) $::env(ECO_RC_[string toupper $corner])
    set ::env(PARASITICS_SPEF) $spef
    set ::env(PARASITICS_NETLIST) [file rootname $spef].v
    log_cmd exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $::parasitics_script \
      >& [file rootname $spef].log
    log_cmd read_spef -corner $corner $spef
  }
}

proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Figures for the report, with the slow corner first in CORNERS and the fast one last
proc figures {} {
  set slow [sta::find_scene [lindex $::env(CORNERS) 0]]
  set fast [sta::find_scene [lindex $::env(CORNERS) end]]
  return [list \
    [format %.3f [expr {[sta::worst_slack_scene $slow max] * 1e9}]] \
    [format %.3f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]] \
    [format %.3f [expr {[sta::worst_slack_scene $fast min] * 1e9}]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [llength [slow_clock_pins]]]
}

# Net contents, to find the wires that the repair invalidated
proc net_contents {} {
  set contents [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set contents [$net getName] [lsort $pins]
  }
  return $contents
}

read_parasitics $::env(ECO_DB) 6_0_eco_before
set before [figures]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_0_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_0_eco_before_limits.rpt

remove_fillers
set contents_before [net_contents]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# A level with ECO_REROUTE set to full routes every net again after the repair, since the
# incremental global route of the lane stopped on GRT-0232 with 1,300 nets to place
# among the routed wires of the multiply-accumulate array, where a global route of the
# whole lane has no overflow.
set full_reroute [expr {[env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) eq "full"}]
if {!$full_reroute} {
  log_cmd global_route -start_incremental
}

# Nets that the repair changes are estimated from placement, the others keep their extraction
est::set_parasitics_src placement

# Clock pins over the slew limit
# A leaf buffer below the largest size is resized. A pin whose buffer is already the
# largest sits far from its leaf, so it gets a buffer of its own beside it.
set clock_repairs 0
foreach pin [slow_clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set size [lsearch $::env(ECO_CLOCK_SIZES) [get_property $cell ref_name]]
  if {$size >= 0 && $size < [llength $::env(ECO_CLOCK_SIZES)] - 1} {
    log_cmd replace_cell $cell [lindex $::env(ECO_CLOCK_SIZES) [expr {$size + 1}]]
  } else {
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap value [$sink getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    log_cmd insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_clock_buffer -net_name eco_clock_net
  }
  incr clock_repairs
}

# Antenna diodes at block pins (flow/block_antennas.tcl) are taken out for the repair and
# put back after it at the pins on the nets that then drive them. Left in, a diode stays on
# its old net when fanout repair hands the block's pin to a new buffer, so the old driver
# keeps a wire to the far pin: on the lane, 633 fF on an sg13g2_buf_1 and setup from
# -1.241 to -2.144 ns.
set diodes_removed 0
if {[env_var_exists_and_non_empty ANTENNA_BLOCKS]} {
  foreach inst [$block getInsts] {
    if {[string match block_antenna_* [$inst getName]]
        && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
      incr diodes_removed
    }
  }
}
puts "ECO: $diodes_removed block antenna diodes taken out"

# Repair on the extracted wires
# Buffers are kept, because the incremental global router fails to merge the routes of
# the two nets when one is removed (GRT-0703).
# Slew and capacitance repair on placement estimates, with margins for the longer routes
# (ECO_CAP_MARGIN, ECO_SLEW_MARGIN in mk/eco.mk)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)

# The router's antenna diodes are taken off their nets for slew and capacitance repair and
# put back after it, each on the net of the gate that it stands beside. The resizer counts
# a diode as a load, while the fanout limit leaves diodes aside: on the lane all 123 fanout
# misses that the round found were nets of 8 loads or fewer with their diodes, and their
# repair alone put in about 120 buffers to route again.
set router_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [string match block_antenna_* [$inst getName]]} continue
  set diode_pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { set diode_pin $iterm }
  }
  set net [$diode_pin getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set best -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [[$iterm getInst] getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  lappend router_diodes [list $diode_pin [$net getName] $nearest]
  $diode_pin disconnect
}
puts "ECO: [llength $router_diodes] router antenna diodes taken off their nets for slew and capacitance repair"
repair_design_helper
set diodes_moved 0
foreach entry $router_diodes {
  lassign $entry diode_pin net_name nearest
  set net NULL
  if {$nearest ne ""} {
    set gate [$block findInst [lindex $nearest 0]]
    if {$gate ne "NULL"} {
      set net [[$gate findITerm [lindex $nearest 1]] getNet]
    }
  }
  if {$net eq "NULL"} {
    set net [$block findNet $net_name]
  }
  if {$net eq "NULL"} {
    error "ECO: neither the gate beside [[$diode_pin getInst] getName] nor its net $net_name is left"
  }
  if {[$net getName] ne $net_name} { incr diodes_moved }
  $diode_pin connect $net
}
puts "ECO: router antenna diodes put back, $diodes_moved of them on the new net of their gate"
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold -skip_buffer_removal

# Repair buffers out of the blocks
# A level with its own legalization (ECO_LEGALIZE_TCL) moves cells out of its blocks and
# hard blockages before each legalization. The resizer puts a buffer on the straight line
# of its net, which at the top often crosses a lane, and legalization then moved 915 such
# cells, one of them 970 um, after the round had timed them (setup -1.288 to -3.651 ns on
# the routed top of bb8607c). So they are moved out here and the repairs run again where
# they stand, for up to three rounds.
if {[env_var_exists_and_non_empty ECO_LEGALIZE_TCL]} {
  source $::env(ECO_LEGALIZE_TCL)
  for {set round 1} {$round <= 3} {incr round} {
    if {[::move_out_of_blocks] == 0} break
    repair_design_helper
    repair_timing_helper -setup -skip_buffer_removal
    repair_timing_helper -hold -skip_buffer_removal
  }
}

if {$diodes_removed > 0} {
  set block_antennas_legalize 0
  source [file join [file dirname [file normalize [info script]]] block_antennas.tcl]
}

# Legalize the new and resized cells only
# On the top of bb8607c two of the round's 393 clock pin buffers, put down beside their
# registers, found no legal site within reach (DPL-0036) without the level's legalization.
# The block antenna diodes are new cells too, although they take their old names again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$diodes_removed > 0 && [string match block_antenna_* $name]} continue
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved
set rerouted 0
dict for {name pins} [net_contents] {
  if {[dict exists $contents_before $name] && [dict get $contents_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets changed"

if {$full_reroute} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd pin_access
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement
  }
} else {
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
}

# Detailed routing with the flow's own settings (detail_route.tcl)
# Every net keeps its guides, so the router routes the whole level again. With guides
# on the changed nets only, it could not move the wires around them, and 163
# violations were left after twelve passes.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  set arguments [concat $additional_args {-drc_report_iter_step 5}]
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt] $arguments]

proc route_with_antennas {route_args} {
  log_cmd detailed_route {*}$route_args
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 1
    if {[repair_antennas]} {
      detailed_route {*}$route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr antenna_rounds
    }
  }
}
route_with_antennas $route_args

# Drivers over their slew or capacitance limit on the routed wires
# The repair above sees the new nets' wires only as placement estimates, and on the lane
# 29 slew and 20 capacitance misses were left once those nets were routed (fanout
# buffers of sg13g2_buf_1 at up to 525 fF). Each driver of such a pin is sized up
# within its footprint, which moves few cells, and only the nets of cells that moved
# or changed are routed again.
proc size_up_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
  foreach larger {2 3 4 8 16} {
    if {$larger <= $size} continue
    set candidate $stem$larger
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} { set barred 1 }
    }
    if {!$barred} { return $candidate }
  }
  return ""
}

proc limit_drivers {report} {
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$pin eq ""} continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
  }
  return $drivers
}

write_db $::env(OBJECTS_DIR)/6_0_eco_routed.odb
# The antenna repair's diodes leave the estimator with nets to update, and repair refuses
# to start on that state (EST-0104), so every net is estimated before the extraction is read
estimate_parasitics -placement
read_parasitics $::env(OBJECTS_DIR)/6_0_eco_routed.odb 6_0_eco_routed
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set limits [utl::teeStringEnd]
set sized 0
set contents_routed [net_contents]
log_cmd global_route -start_incremental

# Setup on the routed wires
# The repair above saw the nets that it changed only as placement estimates, and on the
# lane of bb8607c the worst path at sign-off then ran through a chain of sg13g2_buf_1
# fanout buffers, the first at a 1.6 ns transition (data_set to result_r[38], -0.515 ns).
# Sizing and pin swaps only, so that cells stay where they are routed.
set masters_routed [dict create]
foreach inst [$block getInsts] {
  dict set masters_routed [$inst getName] [[$inst getMaster] getName]
}
est::set_parasitics_src placement
log_cmd repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
set timing_sized 0
foreach inst [$block getInsts] {
  if {[dict exists $masters_routed [$inst getName]] && [dict get $masters_routed [$inst getName]] ne [[$inst getMaster] getName]} {
    incr timing_sized
  }
}
puts "ECO: $timing_sized cells sized for setup on the routed wires"

# Drivers over their limits
foreach name [limit_drivers $limits] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set larger [size_up_master [[$inst getMaster] getName]]
  if {$larger eq ""} continue
  log_cmd replace_cell [get_cells $name] $larger
  incr sized
}
puts "ECO: $sized drivers over their slew or capacitance limit sized up on the routed wires"
incr sized $timing_sized

if {$sized > 0} {
  detailed_placement
  check_placement
  set sized_nets 0
  dict for {name pins} [net_contents] {
    if {[dict exists $contents_routed $name] && [dict get $contents_routed $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr sized_nets
  }
  puts "ECO: $sized_nets nets routed again after the sizing"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_sized_congestion.rpt
  route_with_antennas $route_args
} else {
  log_cmd global_route -end_incremental
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A round that leaves a violation or an open net writes its database aside, for a look
set routed [design_is_routed -verbose]
if {$violations == 0 && $routed} {
  set result $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  set result $::env(RESULTS_DIR)/6_0_eco-failed.odb
}
write_db $result

read_parasitics $result 6_0_eco_after
set after [figures]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_0_eco_after.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_0_eco_after_limits.rpt

# Report
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $report "ECO round on $::env(ECO_DB) (flow/eco.tcl)"
puts $report [format "%-34s %10s %10s" "" before after]
set labels [list "setup WNS, slow (ns)" "setup TNS, slow (ns)" "hold WNS, fast (ns)" "pins over max slew" \
  "pins over max capacitance" "clock pins over $::env(ECO_CLOCK_SLEW) ns, slow"]
foreach label $labels old $before new $after {
  puts $report [format "%-34s %10s %10s" $label $old $new]
}
puts $report [format "%-34s %10s %10s" "clock pins repaired" "" $clock_repairs]
puts $report [format "%-34s %10s %10s" "nets changed" "" $rerouted]
puts $report [format "%-34s %10s %10s" "routing violations" "" $violations]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_0_eco.rpt]

if {$violations > 0} {
  error "ECO: detailed routing left $violations violations ($::env(REPORTS_DIR)/6_0_eco_drc.rpt)"
}
if {!$routed} {
  error "ECO: nets are left unrouted"
}
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
