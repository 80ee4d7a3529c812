`timescale 1ns/1ps
// Scan shift of the mirror engine netlist, the lanes included
module mirror_engine_scan_tb #(
  parameter int CHAINS = 26
);

  logic              core_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mirror_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .tx_rst_n      (1'b1),
    .rx_rst_n      (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .cpl_valid     (),
    .cpl_tag       (),
    .cpl_status    (),
    .cpl_ready     (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .phy_txp       (),
    .phy_txn       (),
    .phy_rxp       ('0),
    .phy_rxn       ('0),
    .phy_refclk    (1'b0)
  );

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .scan_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
