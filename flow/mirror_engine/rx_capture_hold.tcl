# Receive capture hold
# The PHY turns rx_data 0.6 ns after rx_clk at its pin (design review R7), and the capture
# registers sit about 2 ns down the receive tree at the slow corner. Repair after the tree
# gives each bit one delay cell and then stops at -0.72 ns (RSZ-0064), and run G's routed
# top missed by 1.48 ns there. Each capture input therefore gets RX_CAPTURE_DELAY_CELLS
# more delay cells next to its register. The setup side keeps about 5.9 ns at the slow
# corner before them, and each cell takes about 0.7 ns of it.
set rx_capture_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_link/u_link_rx/capture\\\[[0-9]+\\\]\$_DFF_P_$} [$inst getName]]} {
    continue
  }
  regexp {capture\\\[([0-9]+)\\\]} [$inst getName] match bit
  set data_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set location [$inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set stage 0} {$stage < $::env(RX_CAPTURE_DELAY_CELLS)} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $data_pin -location [list $x $y] \
      -buffer_name rx_capture_delay_${bit}_$stage -net_name rx_capture_delay_${bit}_$stage
    incr rx_capture_cells
  }
}
puts "rx_capture_hold: $rx_capture_cells delay cells at the receive capture registers"
detailed_placement
