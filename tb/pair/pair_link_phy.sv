`timescale 1ns/1ps
// Behavioural link PHY for the pair testbench, sending into pair_line_pkg's line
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

  localparam realtime HALF_PERIOD = 4.0;
  localparam realtime RX_PHASE = 3.1;

  // The testbench sets the side before the first beat
  int side = 0;

  realtime edge_time;
  realtime turn_delay;

  assign txp = 8'h00;
  assign txn = 8'hFF;

  // Clocks at 8.0 ns, rx offset from tx
  initial begin
    tx_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    rx_clk = 1'b0;
    rx_data = '0;
    #(RX_PHASE);
    forever begin
      rx_clk = 1'b1;
      #(HALF_PERIOD);
      rx_clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  always @(posedge tx_clk) begin
    pair_line_pkg::send(side, tx_data, $realtime);
  end

  // Receive data turns 0.6 to 2.4 ns after rx_clk
  always @(posedge rx_clk) begin
    edge_time = $realtime;
    turn_delay = 0.6 + real'($urandom_range(1800, 0)) / 1000.0;
    #(turn_delay);
    rx_data = pair_line_pkg::receive(side, edge_time);
  end

endmodule
