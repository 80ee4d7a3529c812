`timescale 1ns/1ps
// Two mirror engines whose PHYs are joined back to back, each the other's partner
module mirror_pair_tb;

  import mirror_engine_pkg::*;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam realtime PERIOD_NS = 8.695;
  localparam int SIDES = 2;
  localparam int UP_LIMIT = 20000;
  localparam int POWER_ON_LENGTH = 8;
  localparam int FIRST_LENGTH = 3;
  localparam int TX_LENGTH = 4;

  // Run selection
  int scenario = 1;
  int stay_cycles = 1500;
  int only_line = -1;
  string only_variant = "";
  int k_step = 4;
  realtime again_ns = 150.0;
  int active_sides = SIDES;

  // Ports of each end
  logic        core_clk [SIDES];
  logic        core_rst_n [SIDES];
  logic        tx_rst_n [SIDES];
  logic        rx_rst_n [SIDES];
  logic        reg_req [SIDES];
  logic        reg_ack [SIDES];
  logic [31:0] reg_rdata [SIDES];

  // Records of each end, kept by its monitor
  int      rounds [SIDES];
  int      ups [SIDES];
  int      downs [SIDES];
  int      stale_ups [SIDES];
  realtime last_up_at [SIDES];
  realtime first_up_gap [SIDES];
  realtime released_at [SIDES];

  for (genvar e = 0; e < SIDES; e++) begin : g_end
    logic [SCAN_CHAINS-1:0]  scan_out;
    logic                    s_axis_tready;
    logic [BEAT_BITS-1:0]    m_axis_tdata;
    logic [M_TUSER_BITS-1:0] m_axis_tuser;
    logic                    m_axis_tvalid;
    logic                    m_axis_tlast;
    logic                    cpl_valid;
    logic [TAG_BITS-1:0]     cpl_tag;
    logic                    cpl_status;
    logic [PHY_LANES-1:0]    phy_txp;
    logic [PHY_LANES-1:0]    phy_txn;

    mirror_engine dut (
      .core_clk      (core_clk[e]),
      .core_rst_n    (core_rst_n[e]),
      .tx_rst_n      (tx_rst_n[e]),
      .rx_rst_n      (rx_rst_n[e]),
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
      .reg_req       (reg_req[e]),
      .reg_write     (1'b0),
      .reg_addr      (REG_STATUS),
      .reg_wdata     (32'h0),
      .reg_ack       (reg_ack[e]),
      .reg_rdata     (reg_rdata[e]),
      .phy_txp       (phy_txp),
      .phy_txn       (phy_txn),
      .phy_rxp       ('0),
      .phy_rxn       ('1),
      .phy_refclk    (1'b0)
    );

    initial begin
      dut.u_phy.side = e;
    end

    // Core clock, end 1 skew_ns behind end 0
    initial begin
      real skew_ns;
      skew_ns = 0.0;
      void'($value$plusargs("skew_ns=%f", skew_ns));
      core_clk[e] = 1'b0;
      #(e * skew_ns);
      forever begin
        #(PERIOD_NS / 2.0);
        core_clk[e] = ~core_clk[e];
      end
    end

    // Transmitter state, read through the hierarchy
    logic       up;
    logic [1:0] round;
    logic       heard;
    logic [1:0] partner_round;
    logic [3:0] epoch;
    logic       drained;

    assign up = dut.u_link.u_link_tx.up;
    assign round = dut.u_link.u_link_tx.round;
    assign heard = dut.u_link.u_link_tx.heard;
    assign partner_round = dut.u_link.u_link_tx.partner_round;
    assign epoch = dut.u_link.u_link_tx.epoch;
    assign drained = dut.u_link.u_link_tx.drained;

    // Rounds entered, as the epoch steps
    always @(posedge dut.u_link.u_link_tx.tx_clk) begin
      if (dut.u_link.u_link_tx.round_entry && dut.u_link.u_link_tx.rst_n) begin
        rounds[e]++;
      end
    end

    // An up edge before any RESYNC of the far end's new round has arrived came from a beat
    // of the earlier handshake
    always @(posedge up) begin
      ups[e]++;
      last_up_at[e] = $realtime;
      if (!pair_line_pkg::new_resync_in[e]) begin
        stale_ups[e]++;
      end else if (first_up_gap[e] < 0.0) begin
        first_up_gap[e] = $realtime - pair_line_pkg::new_resync_at[e];
      end
    end

    always @(negedge up) begin
      downs[e]++;
    end

    function automatic string state();
      return $sformatf("up=%0d round=%0d heard=%0d partner_round=%0d epoch=%0d drained=%0d",
                       up, round, heard, partner_round, epoch, drained);
    endfunction
  end

  function automatic bit side_up(int e);
    return (e == 0) ? g_end[0].up : g_end[1].up;
  endfunction

  function automatic bit all_up();
    for (int e = 0; e < active_sides; e++) begin
      if (!side_up(e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string side_state(int e);
    return (e == 0) ? g_end[0].state() : g_end[1].state();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk[0]);
  endtask

  task automatic wait_own_cycles(int e, int count);
    repeat (count) begin
      if (e == 0) @(negedge core_clk[0]);
      else @(negedge core_clk[1]);
    end
  endtask

  // STATUS read on one end's register port
  task automatic read_status(int e, output logic [31:0] status);
    int waited;
    wait_own_cycles(e, 1);
    reg_req[e] = 1'b1;
    waited = 0;
    do begin
      wait_own_cycles(e, 1);
      waited++;
    end while (!reg_ack[e] && waited < 20);
    status = reg_ack[e] ? reg_rdata[e] : 32'hFFFF_FFFF;
    reg_req[e] = 1'b0;
  endtask

  // Waits for every active end to be up and to stay up for stay_cycles, starting within
  // UP_LIMIT cycles of now. up_after is the cycle at which the lasting up began.
  task automatic wait_settled(output int up_after, output bit ok);
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    up_after = -1;
    ok = 1'b0;
    while (1) begin
      wait_cycles(1);
      waited++;
      if (all_up()) begin
        if (steady == 0) up_after = waited;
        steady++;
        if (steady >= stay_cycles) begin
          ok = 1'b1;
          return;
        end
      end else begin
        steady = 0;
        up_after = -1;
        if (waited >= UP_LIMIT) return;
      end
    end
  endtask

  // Every reset of every active end low together, with the line cut, so that no beat from
  // before reaches the other end. The idle end of a loop stays in reset.
  task automatic power_on(output bit ok);
    int up_after;
    pair_line_pkg::set_cut(1'b1);
    @(posedge core_clk[0]);
    #(1.0);
    for (int e = 0; e < SIDES; e++) begin
      core_rst_n[e] = 1'b0;
      tx_rst_n[e] = 1'b0;
      rx_rst_n[e] = 1'b0;
    end
    wait_cycles(POWER_ON_LENGTH);
    pair_line_pkg::set_cut(1'b0);
    for (int e = 0; e < active_sides; e++) begin
      core_rst_n[e] = 1'b1;
      tx_rst_n[e] = 1'b1;
      rx_rst_n[e] = 1'b1;
      pair_line_pkg::step_generation(e);
    end
    wait_settled(up_after, ok);
    if (!ok) $display("PROBE NOTE power-on failed: a %s | b %s", side_state(0), side_state(1));
  endtask

  // One end's reset sequence: the first reset (core alone, or all three) for FIRST_LENGTH
  // cycles, then the tx reset for TX_LENGTH cycles from tx_after cycles after the release
  task automatic reset_sequence(int e, realtime start, bit all_three, int tx_after);
    #(start);
    pair_line_pkg::new_resync_in[pair_line_pkg::far_side[e]] = 1'b0;
    core_rst_n[e] = 1'b0;
    if (all_three) begin
      tx_rst_n[e] = 1'b0;
      rx_rst_n[e] = 1'b0;
    end
    #(FIRST_LENGTH * PERIOD_NS);
    core_rst_n[e] = 1'b1;
    rx_rst_n[e] = 1'b1;

    // A tx reset right at the release continues the first one
    if (tx_after > 0) begin
      tx_rst_n[e] = 1'b1;
      #(tx_after * PERIOD_NS);
    end
    tx_rst_n[e] = 1'b0;
    #(TX_LENGTH * PERIOD_NS);
    tx_rst_n[e] = 1'b1;
    released_at[e] = $realtime;
    pair_line_pkg::step_generation(e);
  endtask

  // Both ends' sequences, end 1 offset_ns after end 0, from just after a core edge
  task automatic both_sequences(bit all_three, int tx_after, realtime offset_ns);
    @(posedge core_clk[0]);
    #(1.0);
    fork
      reset_sequence(0, 0.0, all_three, tx_after);
      if (active_sides > 1) reset_sequence(1, offset_ns, all_three, tx_after);
    join
  endtask

  // Case records
  int cases = 0;
  int passed = 0;
  int rounds_before [SIDES];
  int ups_before [SIDES];
  int downs_before [SIDES];
  int stale_before [SIDES];

  function automatic void mark_records();
    for (int e = 0; e < SIDES; e++) begin
      rounds_before[e] = rounds[e];
      ups_before[e] = ups[e];
      downs_before[e] = downs[e];
      stale_before[e] = stale_ups[e];
      first_up_gap[e] = -1.0;
    end
  endfunction

  function automatic string side_record(int e);
    return $sformatf("%s rounds=%0d ups=%0d downs=%0d stale_ups=%0d first_up_after_new_resync=%0.1fns",
                     side_state(e), rounds[e] - rounds_before[e], ups[e] - ups_before[e],
                     downs[e] - downs_before[e], stale_ups[e] - stale_before[e], first_up_gap[e]);
  endfunction

  // Verdict of one case, then a fresh power-on if the link did not recover
  task automatic judge(string label, int up_after, bit ok);
    logic [31:0] status;
    string verdict;
    string sides;
    bit recovered;
    cases++;
    if (ok) begin
      for (int e = 0; e < active_sides; e++) begin
        read_status(e, status);
        if (status === 32'hFFFF_FFFF || !status[0]) begin
          ok = 1'b0;
          $display("PROBE NOTE %s: STATUS of end %0d reads %08h", label, e, status);
        end
      end
    end
    if (ok) passed++;
    verdict = ok ? "PASS" : "FAIL";
    sides = $sformatf("a: %s", side_record(0));
    if (active_sides > 1) sides = {sides, $sformatf(" | b: %s", side_record(1))};
    $display("PROBE %s %s up_after=%0d | %s", verdict, label, up_after, sides);
    if (!ok) begin
      power_on(recovered);
      if (!recovered) begin
        $display("PROBE FAIL no power-on after %s", label);
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    $display("PROBE SUMMARY scenario=%0d cases=%0d passed=%0d failed=%0d", scenario, cases, passed, cases - passed);
    $finish;
  endtask

  // Scenario 1: both ends up, then the same core (or all three) and tx resets at both
  int s1_lines[3] = '{12, 18, 50};

  function automatic void s1_offsets(int line, ref realtime offsets[$]);
    offsets = '{0.0, 20.0};
    if (line == 12) offsets.push_back(40.0);
    if (line == 50) offsets.push_back(300.0);
  endfunction

  task automatic scenario_1();
    realtime offsets[$];
    string variants[2] = '{"core", "all"};
    string label;
    int up_after;
    bit ok;
    foreach (s1_lines[i]) begin
      if (only_line >= 0 && s1_lines[i] != only_line) continue;
      pair_line_pkg::delay_beats = s1_lines[i];
      s1_offsets(s1_lines[i], offsets);
      foreach (offsets[o]) begin
        foreach (variants[v]) begin
          if (only_variant != "" && variants[v] != only_variant) continue;
          power_on(ok);
          if (!ok) finish_run();
          for (int k = 0; k <= 140; k += k_step) begin
            label = $sformatf("s1 line=%0d offset=%0.0fns first=%s k=%0d", s1_lines[i], offsets[o], variants[v], k);
            mark_records();
            both_sequences(variants[v] == "all", k, offsets[o]);
            wait_settled(up_after, ok);
            judge(label, up_after, ok);
          end
        end
      end
    end
  endtask

  // Scenario 2: the same sequence at both ends, again about again_ns after the link came up
  task automatic s2_case(int line, realtime offset_ns, int tx_after);
    string label;
    int waited;
    int up_after;
    bit ok;
    label = $sformatf("s2 line=%0d offset=%0.0fns tx_after=%0d again=%0.0fns", line, offset_ns, tx_after, again_ns);
    both_sequences(1'b1, tx_after, offset_ns);
    waited = 0;
    while (!all_up() && waited < UP_LIMIT * 9) begin
      #(1.0);
      waited++;
    end
    if (!all_up()) begin
      mark_records();
      judge({label, " (first sequence)"}, -1, 1'b0);
      return;
    end
    #(again_ns);
    mark_records();
    both_sequences(1'b1, tx_after, offset_ns);
    wait_settled(up_after, ok);
    judge(label, up_after, ok);
  endtask

  task automatic scenario_2();
    bit ok;
    pair_line_pkg::delay_beats = 50;
    power_on(ok);
    if (!ok) finish_run();
    for (int offset = 10; offset <= 40; offset += 5) begin
      for (int tx_after = 2; tx_after <= 7; tx_after++) begin
        s2_case(50, offset, tx_after);
      end
    end
    pair_line_pkg::delay_beats = 80;
    power_on(ok);
    if (!ok) finish_run();
    for (int tx_after = 2; tx_after <= 7; tx_after++) begin
      s2_case(80, 100.0, tx_after);
    end
  endtask

  // Scenario 3: end 0 looped back to itself, end 1 held in reset
  task automatic scenario_3();
    string label;
    int up_after;
    int line_step;
    bit ok;
    line_step = 1;
    void'($value$plusargs("line_step=%d", line_step));
    active_sides = 1;
    pair_line_pkg::far_side = '{0, 1};
    for (int line = 8; line <= 67; line += line_step) begin
      if (only_line >= 0 && line != only_line) continue;
      pair_line_pkg::delay_beats = line;
      power_on(ok);
      if (!ok) finish_run();
      for (int tx_after = 0; tx_after < 20; tx_after++) begin
        label = $sformatf("s3 line=%0d tx_after=%0d", line, tx_after);
        mark_records();
        both_sequences(1'b0, tx_after, 0.0);
        wait_settled(up_after, ok);
        judge(label, up_after, ok);
      end
    end
  endtask

  initial begin
    for (int e = 0; e < SIDES; e++) begin
      core_rst_n[e] = 1'b1;
      tx_rst_n[e] = 1'b0;
      rx_rst_n[e] = 1'b0;
      reg_req[e] = 1'b0;
      rounds[e] = 0;
      ups[e] = 0;
      downs[e] = 0;
      stale_ups[e] = 0;
      first_up_gap[e] = -1.0;
    end
    void'($value$plusargs("scenario=%d", scenario));
    void'($value$plusargs("stay_cycles=%d", stay_cycles));
    void'($value$plusargs("line=%d", only_line));
    void'($value$plusargs("variant=%s", only_variant));
    void'($value$plusargs("k_step=%d", k_step));
    void'($value$plusargs("again_ns=%f", again_ns));
    case (scenario)
      1: scenario_1();
      2: scenario_2();
      3: scenario_3();
      default: $display("PROBE FAIL unknown scenario %0d", scenario);
    endcase
    finish_run();
  end

endmodule
