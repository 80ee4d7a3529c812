# Parity lane power grid
# Cell rails on Metal1 hang from TopMetal1 straps, which are also the lane's supply pins
# for the top's TopMetal2 grid. The banks' supply pins run upright on Metal4 and get
# Metal5 straps of their own in a macro grid.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# Bank grid
# Both supplies of a bank sit in one strip at its east end. VDD! covers only the 39 um
# next to the pins, so the straps are dense enough to cross it at least twice.
set sram [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name bank -macro -cells $sram -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
