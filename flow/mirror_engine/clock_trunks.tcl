# Trunks of the link clocks, after the top's tree
# Each link clock mux stands beside the PHY (flow/mirror_engine/pre_cts.tcl), while its
# tree's root stands at the middle of its sinks, up to a millimetre away, and the tree
# builder leaves that wire unbuffered or buffers it once. This walks each link clock's
# trunk from its mux to the first buffers of its trees and, on every net, gives each
# buffer load further than CLOCK_TRUNK_LENGTH (Manhattan) from its driver a chain of
# sg13g2_buf_8 evenly along the way. Inside the trees it changes nothing: buffering their
# long branches too (the first trial of runs/18) put over 70 buffers on some branches
# and not on others, and the receive registers' tree then ran 1 ns later than its gated
# branches. Only these two trees: buffering every long clock wire of the top
# (repair_clock_nets) put 3,499 buffers into the core clock's tree too, and global routing
# then overflowed at the east lanes' corners (runs/17).
proc clock_trunk_buffer {net_name limit} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set added 0
  set next {}
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    # The walk goes on through the repair buffers that the tree builder put on the trunk
    # (wire*), and stops at the tree's own buffers (clkbuf_*), whose levels it balanced.
    set output [$inst getFirstOutput]
    if {[string match wire* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend next [$output getNet]
    }
    lassign [$load getAvgXY] found lx ly
    set length [ord::dbu_to_microns [expr {abs($lx - $dx) + abs($ly - $dy)}]]
    set count [expr {int(ceil($length / $limit)) - 1}]
    if {$count < 1} continue
    set pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
    for {set k $count} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / ($count + 1)}]
      set x [ord::dbu_to_microns [expr {round($dx + ($lx - $dx) * $fraction)}]]
      set y [ord::dbu_to_microns [expr {round($dy + ($ly - $dy) * $fraction)}]]
      set name clock_trunk_${::clock_trunk_count}
      incr ::clock_trunk_count
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the name that it is given
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
      set pins [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
      incr added
    }
    puts [format "clock_trunks: %s to %s, %.0f um, %d buffers" $net_name [$inst getName] $length $count]
  }
  foreach child $next {
    incr added [clock_trunk_buffer [$child getName] $limit]
  }
  return $added
}

set ::clock_trunk_count 0
foreach mux {u_tx_clock_mux/u_mux u_rx_clock_mux/u_mux} {
  set out [[[ord::get_db_block] findInst $mux] getFirstOutput]
  set added [clock_trunk_buffer [[$out getNet] getName] $::env(CLOCK_TRUNK_LENGTH)]
  puts "clock_trunks: $added buffers in the tree of $mux"
}
