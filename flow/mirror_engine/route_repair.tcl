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
set names {}
set report [open $::env(REPAIR_DRC)]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
}
close $report

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route repair: no net $name of $::env(REPAIR_DRC) in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
if {[llength $nets] == 0} {
  error "route repair: no signal net in $::env(REPAIR_DRC)"
}

# Reroute those nets
log_cmd global_route -start_incremental
foreach net $nets {
  puts "route repair: rerouting [$net getName]"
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
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_repair_antennas.log

# Fill and result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set routed [design_is_routed -verbose]
puts "route repair: [llength $nets] nets rerouted, $violations violations left"
if {$violations > 0 || !$routed} {
  write_db $::env(RESULTS_DIR)/6_0_repair-failed.odb
  error "route repair: $violations violations left, nets routed: $routed ($::env(REPORTS_DIR)/6_0_repair_drc.rpt)"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
