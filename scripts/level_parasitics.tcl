# Parasitics and netlist of one level for flat timing, from its routing or its placement

if {$::env(PARASITICS_RULES) ne ""} {
  read_db $::env(PARASITICS_DB)

  # An unrouted database extracts to nothing.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  if {!$routed} { error "$::env(PARASITICS_DB) has no routed net" }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
  lassign $::env(PARASITICS_RC) resistance coupling ground
  adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
  write_spef $::env(PARASITICS_SPEF).new
} else {
  foreach lib $::env(PARASITICS_LIBS) { read_liberty $lib }
  read_db $::env(PARASITICS_DB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF).new
}

# Netlist
# The antenna diodes stay in, unlike in the flow's own netlist, because the parasitics
# name their pins and the timer drops the rest of a net that names an unknown pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PARASITICS_NETLIST)
file rename -force $::env(PARASITICS_SPEF).new $::env(PARASITICS_SPEF)
