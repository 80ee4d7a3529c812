# Clock of the receive capture registers
# The capture registers take rx_clk through one inverter (u_capture_clock_invert). The
# tree builder hung that inverter on a leaf of the receive tree and built nothing below
# it, so it drove all 288 registers (1.25 pF, 1.95 ns of slew) and their clock came
# 3.7 ns after the falling edge, which left the retime gates' half-cycle enables 1.25 ns
# short. The inverter is moved onto the receive mux's own output, beside it, and drives a
# two-level tree: a leaf buffer for each 8 registers in pin order (about three rows) and a
# buffer for each 8 leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter [$block findInst u_link/u_link_rx/u_capture_clock_invert]
set mux [$block findInst u_rx_clock_mux/u_mux]
if {$inverter eq "NULL" || $mux eq "NULL"} {
  error "capture_clock: no capture clock inverter or receive clock mux"
}
set root [[$mux findITerm X] getNet]
disconnect_pin [[[$inverter findITerm A] getNet] getName] u_link/u_link_rx/u_capture_clock_invert/A
connect_pin [$root getName] u_link/u_link_rx/u_capture_clock_invert/A
estimate_parasitics -placement

# Sinks by height, then across
set sinks {}
set capture_net [get_nets -of_objects [get_pins u_link/u_link_rx/u_capture_clock_invert/Y]]
foreach pin [get_pins -of_objects $capture_net -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend sinks [list $y $x $pin]
}
set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]

# One level of buffers over groups of 8 loads; returns the new buffers' input pins with
# their locations
proc capture_clock_level {loads cell prefix} {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 0]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set pins [lmap load $group {lindex $load 2}]
    set name ${prefix}_[expr {$first / 8}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name that it is given
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    lappend inputs [list $y $x [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  return $inputs
}

set leaves [capture_clock_level $sinks sg13g2_buf_4 capture_clock_leaf]
set branches [capture_clock_level [lsort -integer -index 0 $leaves] sg13g2_buf_8 capture_clock_branch]
puts "capture_clock: inverter on [$root getName], [llength $sinks] registers, [llength $leaves] leaf and [llength $branches] branch buffers"
