# Before the top's clock tree: the link clock muxes stay beside the PHY's clock pins.
# The tree builder moves a cell that drives a clock net, a gate or a mux, to the middle of
# its output net's sinks. The receive domain's sinks reach from the PHY to the receive
# FIFO's entries in the west of the spine, and in the trial top of runs/17 the receive mux
# went from the PHY's pins to (3011, 1848) um: the PHY's pin then drove about 800 um of
# wire to it, and the mux drove about 800 um more to its tree's root alone (0.69 pF,
# 1.41 ns of slew), which put the receive registers' clock about 3 ns late. Each mux is set
# FIRM where placement put it, beside its clock pin, which the tree builder leaves alone,
# and its long output wire gets buffers after the tree (flow/mirror_engine/clock_trunks.tcl).
# A mux that placement left further than LINK_MUX_REACH from its pin stops the stage.
set block [ord::get_db_block]
foreach {mux pin} {u_tx_clock_mux/u_mux tx_clk u_rx_clock_mux/u_mux rx_clk} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "pre_cts: no instance $mux"
  }
  set phy_pin [[$block findInst u_phy] findITerm $pin]
  lassign [$phy_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "pre_cts: no location for u_phy/$pin"
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [ord::dbu_to_microns [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]]
  puts [format "pre_cts: %s FIRM at (%.2f, %.2f) um, %.1f um from u_phy/%s" $mux \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $reach $pin]
  if {$reach > $::env(LINK_MUX_REACH)} {
    error "pre_cts: $mux stands $reach um from u_phy/$pin, over LINK_MUX_REACH ($::env(LINK_MUX_REACH) um)"
  }
  $inst setPlacementStatus FIRM
}
