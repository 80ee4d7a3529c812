# Scan clock trunk to the link clock muxes
# In shift the link's registers take scan_clk through the muxes' test inputs beside the
# PHY. The tree builder hung those inputs on a core_clk leaf, whose 3 mm wire put the
# link's registers 4.5 ns after the core's (runs/19), against 1.2 ns of port skew. The
# test inputs are therefore moved onto the core_clk port's own net and reached through a
# chain of sg13g2_buf_8, one every SCAN_TRUNK_LENGTH um on the straight line from the
# port, with SCAN_TRUNK_DELAY_CELLS delay cells at its head. The chain's arrival plus the
# link trees' insertion then meets the core tree's mean arrival (scripts/clock_insertion.tcl
# reports both modes).
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
set root [$port getNet]
lassign [$port getFirstPinLocation] found root_x root_y
if {!$found} {
  error "scan_clock_trunk: core_clk has no pin location"
}

# Test inputs onto the port's net, through the timer so that its parasitics stay consistent
set loads {}
set sum_x 0
set sum_y 0
foreach mux {u_tx_clock_mux/u_mux u_rx_clock_mux/u_mux} {
  set test_input [[$block findInst $mux] findITerm A1]
  disconnect_pin [[$test_input getNet] getName] $mux/A1
  connect_pin [$root getName] $mux/A1
  lappend loads $mux/A1
  lassign [$test_input getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set end_x [expr {$sum_x / 2}]
set end_y [expr {$sum_y / 2}]
estimate_parasitics -placement

# Input of the buffer just put ahead of these pins; insert_buffer appends a number to the
# name that it is given
proc new_buffer_input {pins} {
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

# Buffers from the muxes back to the port, each inserted ahead of the previous one
set length [ord::dbu_to_microns [expr {abs($end_x - $root_x) + abs($end_y - $root_y)}]]
set count [expr {max(1, int(ceil($length / $::env(SCAN_TRUNK_LENGTH))) - 1)}]
set pins [get_pins $loads]
for {set k $count} {$k >= 1} {incr k -1} {
  set fraction [expr {double($k) / ($count + 1)}]
  set x [ord::dbu_to_microns [expr {round($root_x + ($end_x - $root_x) * $fraction)}]]
  set y [ord::dbu_to_microns [expr {round($root_y + ($end_y - $root_y) * $fraction)}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name scan_trunk_$k -net_name scan_trunk_${k}_net
  set pins [new_buffer_input $pins]
}

# Latency set at the trunk's head
set head_x [ord::dbu_to_microns [expr {$root_x + ($end_x - $root_x) / ($count + 1)}]]
set head_y [ord::dbu_to_microns [expr {$root_y + ($end_y - $root_y) / ($count + 1)}]]
for {set k 1} {$k <= $::env(SCAN_TRUNK_DELAY_CELLS)} {incr k} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -location [list $head_x $head_y] \
    -buffer_name scan_trunk_delay_$k -net_name scan_trunk_delay_${k}_net
  set pins [new_buffer_input $pins]
}
puts [format "scan_clock_trunk: %.0f um from core_clk to the link clock muxes, %d buffers, %d delay cells" \
  $length $count $::env(SCAN_TRUNK_DELAY_CELLS)]
