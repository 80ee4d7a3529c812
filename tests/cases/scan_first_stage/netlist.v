// One chain that leaves the tx_clk branch on a synchronizer's first stage
module first_stage_case (core_clk, tx_clk, rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input tx_clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire sync_q;
  wire latch_q;
  wire core_q;
  wire next_stage_q;

  sg13g2_sdfrbpq_1 \u_tx_reset/stage1$_DFF_PN0_  (.D(1'b1), .SCD(next_stage_q), .SCE(scan_en), .CLK(tx_clk), .RESET_B(rst_n), .Q(sync_q));
  sg13g2_sdfrbpq_1 \u_tx_reset/stage2$_DFF_PN0_  (.D(sync_q), .SCD(scan_in[0]), .SCE(scan_en), .CLK(tx_clk), .RESET_B(rst_n), .Q(next_stage_q));
  sg13g2_dllrq_1 scan_lockup_0 (.D(sync_q), .GATE_N(tx_clk), .RESET_B(1'b1), .Q(latch_q));
  sg13g2_sdfrbpq_1 core_flop (.D(1'b0), .SCD(latch_q), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(core_q));
  assign scan_out[0] = core_q;
endmodule
