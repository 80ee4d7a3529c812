`timescale 1ns/1ps
// Link PHY with free-running 8 ns clocks and a silent receive side, for netlist runs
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

  // The receive clock is offset by 3 ns so that its edges never meet those of the transmit clock
  initial begin
    tx_clk = 1'b0;
    rx_clk = 1'b0;
    #3;
    forever begin
      #4 rx_clk = ~rx_clk;
    end
  end

  always #4 tx_clk = ~tx_clk;

  assign rx_data = '0;
  assign txp = '0;
  assign txn = '0;

endmodule
