`timescale 1ns/1ps
// Scan shift of the parity lane netlist
module parity_lane_scan_tb #(
  parameter int CHAINS = 2
);

  logic              core_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  parity_lane dut (
    .core_clk        (core_clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_write       (1'b0),
    .req_write_bank  ('0),
    .req_write_addr  ('0),
    .req_write_data  ('0),
    .req_read        (1'b0),
    .req_read_pass   (1'b0),
    .req_read_set    (1'b0),
    .req_read_bank   ('0),
    .req_read_slots  ('0),
    .req_read_word   ('0),
    .req_coef_load   (1'b0),
    .req_coef_set    (1'b0),
    .req_coef_source ('0),
    .req_coef_used   (1'b0),
    .req_coef_q      ('0),
    .req_coef_r      ('0),
    .rsp_valid       (),
    .rsp_data        ()
  );

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .scan_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
