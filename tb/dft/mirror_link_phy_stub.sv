// Link PHY with quiet outputs, for netlist runs in test mode
module mirror_link_phy (
  input  logic [287:0] tx_data,
  output logic         tx_clk,
  output logic [287:0] rx_data,
  output logic         rx_clk,
  input  logic         refclk,
  output logic [7:0]   txp,
  output logic [7:0]   txn,
  input  logic [7:0]   rxp,
  input  logic [7:0]   rxn
);

  assign tx_clk = 1'b0;
  assign rx_clk = 1'b0;
  assign rx_data = '0;
  assign txp = '0;
  assign txn = '0;

endmodule
