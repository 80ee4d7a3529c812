// Link beats between the PHY model and the partner model
package link_channel_pkg;

  typedef logic [287:0] link_beat_t;

  // Beats captured from the engine, and beats waiting to go to it
  link_beat_t to_partner[$];
  link_beat_t to_engine[$];

  // Copies of the PHY clocks, so that the partner model can follow them
  logic tx_clock = 1'b0;
  logic rx_clock = 1'b0;

endpackage
