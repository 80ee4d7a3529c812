`timescale 1ns/1ps
// Reset release and idle run of the top's netlist with four-state cell models
module mirror_engine_xcheck_tb;

  localparam real CORE_HALF_PERIOD = 4.3475;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 32;
  localparam int OUTPUTS = 6;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [25:0] scan_out;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [32:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic cpl_valid;
  logic [15:0] cpl_tag;
  logic cpl_status;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] phy_txp;
  logic [7:0] phy_txn;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  mirror_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .rx_rst_n      (rx_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .cpl_status    (cpl_status),
    .cpl_ready     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .phy_txp       (phy_txp),
    .phy_txn       (phy_txn),
    .phy_rxp       ('0),
    .phy_rxn       ('0),
    .phy_refclk    (1'b0)
  );

  // Checked outputs
  // The PHY ports of the top carry only the PHY's own serial pins, so the link's control
  // symbol (K flag and code of byte 0) is taken from the PHY's transmit input instead.
  logic [8:0] watched [OUTPUTS];

  assign watched[0] = {8'd0, s_axis_tready};
  assign watched[1] = {8'd0, m_axis_tvalid};
  assign watched[2] = {8'd0, m_axis_tlast};
  assign watched[3] = {8'd0, cpl_valid};
  assign watched[4] = {8'd0, reg_ack};
  assign watched[5] = dut.u_phy.tx_data[8:0];

  function automatic string output_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "cpl_valid";
      4: return "reg_ack";
      default: return "phy tx symbol 0";
    endcase
  endfunction

  function automatic string shown(int index, logic [8:0] value);
    if (index == OUTPUTS - 1) begin
      return $sformatf("K=%b code=%h", value[8], value[7:0]);
    end
    return $sformatf("%b", value[0]);
  endfunction

  int bad_samples [OUTPUTS];
  int first_bad [OUTPUTS];
  logic [8:0] reset_value [OUTPUTS];
  int valid_in_reset;
  real first_valid_in_reset;

  initial begin
    int cycles;
    int failures;
    string failed;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      bad_samples[index] = 0;
      first_bad[index] = -1;
    end

    // Every domain in reset with its clock running
    // m_axis_tvalid must be low from the start of the reset, so it is sampled 1 ns in, ahead
    // of the first core edge and after the cells' 0.1 ns delays on the reset path, and after
    // every core edge.
    valid_in_reset = 0;
    first_valid_in_reset = -1.0;
    #1.0;
    for (int sample = 0; sample <= RESET_CYCLES; sample++) begin
      if (sample > 0) @(negedge core_clk);
      if (m_axis_tvalid !== 1'b0) begin
        valid_in_reset++;
        if (first_valid_in_reset < 0.0) first_valid_in_reset = $realtime;
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      reset_value[index] = watched[index];
    end

    // Releases apart and away from the clock edges
    #1.1 core_rst_n = 1'b1;
    #2.3 tx_rst_n = 1'b1;
    #1.7 rx_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // Idle run, every output sampled in every core cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(watched[index])) begin
          bad_samples[index]++;
          if (first_bad[index] < 0) begin
            first_bad[index] = cycle;
          end
        end
      end
    end

    // Report
    failures = 0;
    failed = "";
    $display("xcheck %-16s %-20s %-20s %s", "output", "in reset", "after run", "unknown samples");
    for (int index = 0; index < OUTPUTS; index++) begin
      string first;
      first = "none";
      if (first_bad[index] >= 0) begin
        first = $sformatf("cycle %0d", first_bad[index]);
      end
      $display("xcheck %-16s %-20s %-20s %0d of %0d, first %s", output_name(index),
               shown(index, reset_value[index]), shown(index, watched[index]), bad_samples[index], cycles, first);
      if ($isunknown(reset_value[index]) || bad_samples[index] > 0) begin
        failures++;
        failed = {failed, " ", output_name(index)};
      end
    end
    if (valid_in_reset > 0) begin
      $display("xcheck m_axis_tvalid not low in %0d of %0d samples in reset, first at %0.1f ns", valid_in_reset,
               RESET_CYCLES + 1, first_valid_in_reset);
      failures++;
      failed = {failed, " m_axis_tvalid in reset"};
    end else begin
      $display("xcheck m_axis_tvalid low in all %0d samples in reset", RESET_CYCLES + 1);
    end
    if (failures > 0) begin
      $fatal(1, "XCHECK FAIL: X, Z or high on%s", failed);
    end
    $display("XCHECK PASS: %0d outputs known in reset and over %0d core cycles after the release", OUTPUTS, cycles);
    $finish;
  end

endmodule
