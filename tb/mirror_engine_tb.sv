`timescale 1ns/1ps
// Self-checking top-level testbench of the mirror engine
module mirror_engine_tb;

  import mirror_engine_pkg::*;
  import mirror_ref_pkg::*;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_WINDOW = 12'h010;
  localparam logic [11:0] REG_PAUSE_MARK = 12'h014;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h020;
  localparam logic [11:0] REG_NAKS_SENT = 12'h024;
  localparam logic [11:0] REG_NAKS_RECEIVED = 12'h028;
  localparam logic [11:0] REG_REPLAYS = 12'h02C;
  localparam logic [11:0] REG_TIMEOUTS = 12'h030;
  localparam logic [11:0] REG_CONTROL_CRC_ERRORS = 12'h034;
  localparam logic [11:0] REG_RX_OVERFLOWS = 12'h038;
  localparam logic [11:0] REG_RESTARTS = 12'h03C;
  localparam logic [11:0] REG_SEGMENT_ERRORS = 12'h040;

  // Clock, resets and test selection
  real period_ns = 8.695;
  string test_name = "workload";
  logic core_clk = 1'b0;

  // core_rst_n starts high and falls 1 ns in, before the first core edge, so that the
  // power-on reset is an edge that the asynchronous resets and the checks act on at once,
  // also from a random start
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  longint cycle = 0;

  // Engine ports
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic [BEAT_BITS-1:0]      s_axis_tdata = '0;
  logic [COMMAND_BITS-1:0]   s_axis_tuser = '0;
  logic                      s_axis_tvalid = 1'b0;
  logic                      s_axis_tlast = 1'b0;
  logic                      s_axis_tready;
  logic [BEAT_BITS-1:0]      m_axis_tdata;
  logic [M_TUSER_BITS-1:0]   m_axis_tuser;
  logic                      m_axis_tvalid;
  logic                      m_axis_tlast;
  logic                      m_axis_tready = 1'b0;
  logic                      cpl_valid;
  logic [TAG_BITS-1:0]       cpl_tag;
  logic                      cpl_status;
  logic                      cpl_ready = 1'b0;
  logic                      reg_req = 1'b0;
  logic                      reg_write = 1'b0;
  logic [11:0]               reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;
  logic [PHY_LANES-1:0]      phy_txp;
  logic [PHY_LANES-1:0]      phy_txn;
  logic [PHY_LANES-1:0]      phy_rxp = '0;
  logic [PHY_LANES-1:0]      phy_rxn = '1;
  logic                      phy_refclk = 1'b0;

  mirror_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .rx_rst_n      (rx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .cpl_status    (cpl_status),
    .cpl_ready     (cpl_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .phy_txp       (phy_txp),
    .phy_txn       (phy_txn),
    .phy_rxp       (phy_rxp),
    .phy_rxn       (phy_rxn),
    .phy_refclk    (phy_refclk)
  );

  // The partner's own domain resets
  logic partner_core_rst_n = 1'b1;
  logic partner_tx_rst_n = 1'b1;
  logic partner_rx_rst_n = 1'b1;

  partner_model partner (
    .core_rst_n (partner_core_rst_n),
    .tx_rst_n   (partner_tx_rst_n),
    .rx_rst_n   (partner_rx_rst_n)
  );

  // Core clock at +period_ns
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Bench state
  bit checking = 1'b0;
  bit faults_expected = 1'b0;
  int clean_from_stripe = -1;
  bit core_reset_check = 1'b0;
  bit tx_reset_check = 1'b0;
  bit rx_reset_check = 1'b0;
  longint reset_asserted_cycle = 0;

  // An rx reset may withdraw a beat on offer until the fourth core edge after it falls,
  // even when it is shorter than that
  longint rx_withdraw_cycle = -1;

  always @(negedge rx_rst_n) begin
    rx_withdraw_cycle = cycle + 4;
  end

  longint reset_released_cycle = -1;

  // Host ingest
  command_t host_queue[$];
  int host_gap_queue[$];
  bit host_active = 1'b0;
  command_t host_command;
  int host_beat = 0;
  int host_segment = -1;
  int host_gap = 0;
  beat_t host_data;
  longint host_beats_taken = 0;
  int host_dropped_beats = 0;
  int host_dropped_runs = 0;
  bit host_dropping = 1'b0;
  int tag_next = 0;

  // A host stall at one beat of the segment with this tag
  int stall_tag = -1;
  int stall_beat = 0;
  int stall_cycles = 0;
  longint stall_begin = -1;
  longint stall_end = -1;
  bit host_holding;

  // The first cycle in which s_axis_tready is high after a reset, and the cycle in which the
  // segment with this tag had its first beat taken
  int watch_tag = -1;
  longint ready_after_reset = -1;
  longint watch_taken = -1;

  always @(negedge core_clk) begin
    if (!host_active && host_gap > 0) begin
      host_gap--;
    end else if (!host_active && host_queue.size() > 0) begin
      host_command = host_queue.pop_front();
      host_gap = host_gap_queue.pop_front();
      host_active = 1'b1;
      host_beat = 0;
      host_segment = -1;
      host_data = random_beat();
    end
    host_holding = host_active && int'(host_command.tag) == stall_tag && host_beat == stall_beat && stall_cycles > 0;
    if (host_holding) begin
      if (stall_begin < 0) stall_begin = cycle;
      stall_cycles--;
      if (stall_cycles == 0) begin
        stall_end = cycle;
        stall_tag = -1;
      end
    end
    if (s_axis_tready && ready_after_reset < 0 && reset_released_cycle >= 0) begin
      ready_after_reset = cycle;
    end
    s_axis_tvalid = host_active && !host_holding;
    s_axis_tdata = host_data;
    s_axis_tuser = host_active ? command_word(host_command, host_beat == 0) : '0;
    s_axis_tlast = host_active && host_beat == SEGMENT_BEATS - 1;
    if (host_active && !host_holding && s_axis_tready) begin
      if (core_reset_check) fail("s_axis beat taken during a core reset");
      host_beats_taken++;
      if (host_beat == 0) begin
        host_segment = segment_open(host_command);
        if (int'(host_command.tag) == watch_tag) watch_taken = cycle;
      end
      if (host_segment >= 0) begin
        segment_beat(host_segment, host_beat, host_data);
        host_dropping = 1'b0;
      end else begin
        if (!host_dropping) host_dropped_runs++;
        host_dropped_beats++;
        host_dropping = 1'b1;
      end
      host_beat++;
      host_data = random_beat();
      if (host_beat == SEGMENT_BEATS) begin
        if (host_segment >= 0) begin
          segment_close(host_segment);
        end
        host_active = 1'b0;
      end
    end
  end

  function automatic command_t new_command(bit parity_only, bit stripe_last);
    command_t command;
    command.tag = 16'(tag_next);
    tag_next++;
    command.q = 8'($urandom_range(255, 0));
    command.r = 8'($urandom_range(255, 0));
    command.source = 3'($urandom_range(7, 0));
    command.parity_only = parity_only;
    command.stripe_last = stripe_last;
    return command;
  endfunction

  function automatic void queue_segment(command_t command, int gap);
    host_queue.push_back(command);
    host_gap_queue.push_back(gap);
  endfunction

  // A stripe of count segments; the last one closes it unless the count reaches SOURCES
  function automatic void queue_stripe(int count, bit mark_last);
    for (int k = 0; k < count; k++) begin
      queue_segment(new_command(1'b0, mark_last && k == count - 1), 0);
    end
  endfunction

  function automatic bit host_idle();
    return !host_active && host_queue.size() == 0;
  endfunction

  // m_axis sink and checker
  int tready_mode = 0;
  bit tready_force_low = 1'b0;
  bit tready_hold_last = 1'b0;
  int tready_burst = 0;
  bit m_prev_stall = 1'b0;
  logic [BEAT_BITS-1:0] m_prev_data;
  logic [M_TUSER_BITS-1:0] m_prev_user;
  logic m_prev_last;
  bit packet_open = 1'b0;
  logic [31:0] packet_user;
  beat_t packet_beats[$];
  bit expect_core_close = 1'b0;
  bit expect_rx_close = 1'b0;
  bit rx_first_pending = 1'b0;
  int error_packets = 0;
  int closing_beats = 0;
  int good_packets = 0;

  // tlast and the error flag with everything else zero
  function automatic bit closing_beat();
    return m_axis_tlast && m_axis_tuser == {1'b1, 32'h0} && m_axis_tdata == '0;
  endfunction

  function automatic void packet_done(logic error);
    int id;
    partner_header_t header;
    packet_open = 1'b0;
    if (error) begin
      error_packets++;
      return;
    end
    good_packets++;
    id = partner_frames_delivered;
    if (id >= partner_frame.size()) begin
      fail($sformatf("m_axis packet (tag %04h) with no frame left to deliver", packet_user[15:0]));
      return;
    end
    if (packet_user != partner_tuser(id)) begin
      fail($sformatf("m_axis packet tuser %h, expected frame %0d with %h (%s)", packet_user,
                     id, partner_tuser(id),
                     (packet_user[15:0] < partner_tuser(id) && packet_user[15:0] >= 16'hA000) ? "delivered twice" : "out of order"));
      return;
    end
    header = partner_frame[id];
    if (packet_beats.size() != int'(header.beats)) begin
      fail($sformatf("m_axis frame %0d has %0d beats, expected %0d", id, packet_beats.size(), header.beats));
    end else begin
      for (int i = 0; i < packet_beats.size(); i++) begin
        if (packet_beats[i] != partner_payload[partner_frame_offset[id] + i]) begin
          fail($sformatf("m_axis frame %0d beat %0d data differs", id, i));
          break;
        end
      end
    end
    partner_frames_delivered++;
  endfunction

  always @(negedge core_clk) begin
    if (tready_mode == 1) begin
      if (tready_burst > 0) begin
        tready_burst--;
      end else begin
        m_axis_tready = ~m_axis_tready;
        tready_burst = m_axis_tready ? $urandom_range(300, 40) : $urandom_range(150, 10);
      end
    end else begin
      m_axis_tready = 1'b1;
    end
    if (tready_force_low || (tready_hold_last && m_axis_tvalid && m_axis_tlast && !m_axis_tuser[32])) begin
      m_axis_tready = 1'b0;
    end
    if (checking && m_prev_stall && core_rst_n && rx_rst_n && cycle > rx_withdraw_cycle) begin
      if (!m_axis_tvalid || m_axis_tdata != m_prev_data || m_axis_tuser != m_prev_user || m_axis_tlast != m_prev_last) begin
        fail("m_axis beat changed or withdrawn while stalled");
      end
    end
    m_prev_stall = m_axis_tvalid && !m_axis_tready;
    m_prev_data = m_axis_tdata;
    m_prev_user = m_axis_tuser;
    m_prev_last = m_axis_tlast;

    if (checking && expect_core_close && !core_reset_check && m_axis_tvalid && !closing_beat()) begin
      fail($sformatf("m_axis beat other than the closing beat offered after a core reset (tlast %0d tuser %h)",
                     m_axis_tlast, m_axis_tuser));
    end

    if (checking && m_axis_tvalid && m_axis_tready && core_rst_n) begin
      if (rx_reset_check && cycle > reset_asserted_cycle + 4) begin
        fail("m_axis beat during an rx reset");
      end
      if (expect_core_close) begin
        if (!m_axis_tlast || m_axis_tuser != {1'b1, 32'h0} || m_axis_tdata != '0) begin
          fail($sformatf("first m_axis beat after a core reset is not a zero closing beat (tlast %0d tuser %h)",
                         m_axis_tlast, m_axis_tuser));
        end
        expect_core_close = 1'b0;
        packet_open = 1'b0;
        closing_beats++;
      end else if (rx_first_pending && expect_rx_close) begin
        if (!closing_beat()) begin
          fail($sformatf("first m_axis beat after an rx reset is not a zero closing beat for the open packet (tlast %0d tuser %h)",
                         m_axis_tlast, m_axis_tuser));
        end
        rx_first_pending = 1'b0;
        expect_rx_close = 1'b0;
        packet_open = 1'b0;
        error_packets++;
        closing_beats++;
      end else begin
        if (rx_first_pending && closing_beat()) begin
          fail("closing beat after an rx reset with no m_axis packet open");
        end
        rx_first_pending = 1'b0;
        if (packet_open && m_axis_tlast && m_axis_tuser[32] && closing_beat()) begin
          packet_user = m_axis_tuser[31:0];
          closing_beats++;
        end
        if (!packet_open) begin
          packet_open = 1'b1;
          packet_user = m_axis_tuser[31:0];
          packet_beats.delete();
        end else if (m_axis_tuser[31:0] != packet_user) begin
          fail($sformatf("m_axis tuser changed inside a packet: %h then %h", packet_user, m_axis_tuser[31:0]));
        end
        if (!m_axis_tlast && m_axis_tuser[32]) begin
          fail("m_axis error flag on a beat without tlast");
        end
        packet_beats.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
          packet_done(m_axis_tuser[32]);
        end
      end
    end
  end

  // m_axis during a core reset
  function automatic string tvalid_level();
    return (m_axis_tvalid === 1'b1) ? "high" : "unknown";
  endfunction

  // A beat on offer when core_rst_n falls is dropped with the reset, so the sink forgets its
  // stalled beat and open packet there, and is owed the closing beat.
  always @(negedge core_rst_n) begin
    expect_core_close = 1'b1;
    packet_open = 1'b0;
    m_prev_stall = 1'b0;
    #(0.1);
    if (!core_rst_n && m_axis_tvalid !== 1'b0) begin
      fail({"m_axis_tvalid ", tvalid_level(), " as core_rst_n falls"});
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && m_axis_tvalid !== 1'b0) begin
      fail({"m_axis_tvalid ", tvalid_level(), " at an edge with core_rst_n low"});
      if (m_axis_tready) fail("m_axis beat transferred at an edge with core_rst_n low");
    end
  end

  // Completions
  int cpl_mode = 0;
  int cpl_stripe = 0;
  bit cpl_prev_stall = 1'b0;
  logic [TAG_BITS-1:0] cpl_prev_tag;
  int cpl_count = 0;

  function automatic void completion(logic [15:0] tag, logic status);
    int segment;
    int stripe;
    int expected_segment;
    cpl_count++;
    if (!segment_by_tag.exists(int'(tag))) begin
      fail($sformatf("completion of unknown tag %04h", tag));
      return;
    end
    segment = segment_by_tag[int'(tag)];
    stripe = segment_stripe[segment];
    if (stripe_epoch[stripe] != epoch) begin
      fail($sformatf("completion of tag %04h, lost in a core reset", tag));
      return;
    end
    if (stripe != cpl_stripe) begin
      fail($sformatf("completion of tag %04h (stripe %0d) while stripe %0d is due", tag, stripe, cpl_stripe));
      return;
    end
    expected_segment = stripe_first_segment[stripe] + stripe_tags_returned[stripe];
    if (segment != expected_segment) begin
      fail($sformatf("completion of tag %04h out of segment order (expected %04h)", tag,
                     segment_command[expected_segment].tag));
    end
    if (!stripe_delivered(stripe)) begin
      fail($sformatf("completion of tag %04h before the partner committed its stripe", tag));
    end
    if (stripe_sent_twice[stripe] && !status) begin
      fail($sformatf("completion of tag %04h with status 0, but a frame was sent twice", tag));
    end
    if (!faults_expected && status) begin
      fail($sformatf("completion of tag %04h with status 1 in a run without faults", tag));
    end
    if (faults_expected && status && clean_from_stripe >= 0 && stripe >= clean_from_stripe && !stripe_sent_twice[stripe]) begin
      fail($sformatf("completion of tag %04h with status 1, but no frame of stripe %0d was sent twice", tag, stripe));
    end
    stripe_tags_returned[stripe]++;
    if (stripe_tags_returned[stripe] == stripe_size[stripe]) begin
      cpl_stripe++;
    end
  endfunction

  always @(negedge core_clk) begin
    cpl_ready = (cpl_mode == 0) ? 1'b1 : ($urandom_range(99, 0) < 70);
    if (checking && cpl_prev_stall && core_rst_n) begin
      if (!cpl_valid || cpl_tag != cpl_prev_tag) begin
        fail("completion changed or withdrawn while stalled");
      end
    end
    cpl_prev_stall = cpl_valid && !cpl_ready;
    cpl_prev_tag = cpl_tag;
    if (checking && cpl_valid && cpl_ready) begin
      if (core_reset_check) fail("completion during a core reset");
      completion(cpl_tag, cpl_status);
    end else if (checking && cpl_ready && !cpl_valid && cpl_stripe < stripe_size.size()) begin
      if (stripe_tags_returned[cpl_stripe] > 0) begin
        fail($sformatf("gap between the tags of stripe %0d", cpl_stripe));
      end
    end
  end

  // Register port
  bit reg_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    longint start_cycle;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_outstanding = 1'b1;
    start_cycle = cycle;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!reg_ack && waited < 2000);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %03h", address));
    end else if (waited > 3 && reset_released_cycle < start_cycle) begin
      fail($sformatf("reg_ack for address %03h after %0d cycles", address, waited));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic reg_at_least(input logic [11:0] address, input int minimum, input string what);
    logic [31:0] data;
    reg_read(address, data);
    $display("register %03h (%s) = %0d", address, what, data);
    if (data < 32'(minimum)) begin
      fail($sformatf("%s counter is %0d, expected at least %0d", what, data, minimum));
    end
  endtask

  task automatic reg_exactly(input logic [11:0] address, input int value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    $display("register %03h (%s) = %0d", address, what, data);
    if (data != 32'(value)) begin
      fail($sformatf("%s counter is %0d, expected %0d", what, data, value));
    end
  endtask

  logic reg_ack_seen = 1'b0;
  bit reg_outstanding = 1'b0;
  bit first_cycle_read = 1'b0;

  always @(negedge core_clk) begin
    if (checking && reg_ack) begin
      if (!reg_outstanding) fail("reg_ack without a request");
      if (reg_ack_seen) fail("reg_ack longer than one cycle");
      if (core_reset_check) fail("reg_ack during a core reset");
    end
    if (reg_ack) begin
      reg_outstanding = 1'b0;
    end
    if (reg_ack && first_cycle_read) begin
      if (reg_rdata != 32'd32) fail($sformatf("read in the first cycle after a core reset returned %08h", reg_rdata));
      reg_req = 1'b0;
      first_cycle_read = 1'b0;
    end
    reg_ack_seen = reg_ack;
  end

  // Ports stay not ready during resets
  always @(negedge core_clk) begin
    if (checking && core_reset_check && cycle > reset_asserted_cycle + 1) begin
      if (s_axis_tready || cpl_valid || reg_ack) begin
        fail($sformatf("port ready during a core reset (s_axis_tready %0d cpl_valid %0d reg_ack %0d)",
                       s_axis_tready, cpl_valid, reg_ack));
      end
    end
    if (checking && (tx_reset_check || rx_reset_check) && cycle > reset_asserted_cycle + 4) begin
      if (s_axis_tready) fail("s_axis_tready high during a tx or rx reset");
      if (rx_reset_check && m_axis_tvalid) fail("m_axis_tvalid high during an rx reset");
    end
  end

  // Resets
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic bring_up();
    #(1.0);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    wait_cycles(8);
    #(1.7);
    tx_rst_n = 1'b1;
    partner.engine_tx_reset_released();
    #(2.9);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(2);
    checking = 1'b1;
    partner.checks_on = 1'b1;
    wait_link_up(3000);
    wait_engine_up(3000);
  endtask

  task automatic wait_engine_up(int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 32'h0;
    while (!status[0] && tries < limit / 20) begin
      wait_cycles(16);
      reg_read(REG_STATUS, status);
      tries++;
    end
    if (!status[0]) fail("STATUS never showed the link up");
  endtask

  task automatic wait_engine_down(int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 32'h1;
    while (status[0] && tries < limit / 4) begin
      wait_cycles(1);
      reg_read(REG_STATUS, status);
      tries++;
    end
    if (status[0]) fail("STATUS still shows the link up");
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!partner.up && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner.up) begin
      fail("link did not come up");
    end
  endtask

  // Assertion of a core reset. Stripes in flight and queued segments are lost.
  function automatic void core_reset_begin();
    core_rst_n = 1'b0;
    core_reset_check = 1'b1;
    core_reset_seen();
    cpl_stripe = stripe_size.size();
    host_segment = -1;
    host_dropping = 1'b0;
    host_dropped_runs = 0;
    host_queue.delete();
    host_gap_queue.delete();
    cpl_prev_stall = 1'b0;
  endfunction

  // One domain's reset pulse, asserted just after a core edge and released on a falling edge.
  // A tx or rx reset of eight cycles or more also has STATUS read inside it.
  task automatic reset_pulse(string domain, int length);
    logic [31:0] status;
    @(posedge core_clk);
    #(1.0);
    reset_asserted_cycle = cycle;
    partner.line_faults = 1'b1;
    faults_expected = 1'b1;
    $display("%s reset asserted at %0.1f ns", domain, $realtime);
    case (domain)
      "core": core_reset_begin();
      "tx": begin
        tx_rst_n = 1'b0;
        partner.engine_tx_reset_asserted();
        tx_reset_check = 1'b1;
      end
      default: begin
        rx_rst_n = 1'b0;
        rx_reset_check = 1'b1;
      end
    endcase
    if (domain != "core" && length >= 8) begin
      wait_cycles(5);
      reg_read(REG_STATUS, status);
      if (domain == "tx" && !status[1]) fail("STATUS[1] clear during a tx reset");
      if (domain == "rx" && !status[2]) fail("STATUS[2] clear during an rx reset");
      wait_cycles(length - 7);
    end else begin
      wait_cycles(length);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    if (domain == "tx") partner.engine_tx_reset_released();
    core_reset_check = 1'b0;
    tx_reset_check = 1'b0;
    rx_reset_check = 1'b0;
    reset_released_cycle = cycle;
    ready_after_reset = -1;
    if (domain == "core") begin
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = REG_WINDOW;
      reg_outstanding = 1'b1;
      first_cycle_read = 1'b1;
    end
    if (domain == "rx") begin
      expect_rx_close = packet_open;
      rx_first_pending = 1'b1;
    end
    $display("%s reset released at %0.1f ns", domain, $realtime);
  endtask

  // A core reset that falls fall_ns after a core edge and stays low for low_ns, which may end
  // before the next edge. With sink_ready set, the sink raises m_axis_tready as it falls.
  // The beat on offer just before the fall is kept for the test to judge.
  bit fall_offered;
  bit fall_offered_tlast;

  task automatic core_reset_timed(real fall_ns, real low_ns, bit sink_ready);
    @(posedge core_clk);
    #(fall_ns);
    fall_offered = m_axis_tvalid;
    fall_offered_tlast = m_axis_tvalid && m_axis_tlast && !m_axis_tuser[32];
    reset_asserted_cycle = cycle;
    partner.line_faults = 1'b1;
    faults_expected = 1'b1;
    $display("core reset of %0.1f ns asserted at %0.1f ns (m_axis_tvalid %0d, tlast %0d)", low_ns, $realtime,
             m_axis_tvalid, m_axis_tlast);
    if (sink_ready) begin
      tready_force_low = 1'b0;
      tready_hold_last = 1'b0;
      m_axis_tready = 1'b1;
    end
    core_reset_begin();
    #(low_ns - 0.1);
    if (m_axis_tvalid !== 1'b0) fail({"m_axis_tvalid ", tvalid_level(), " as core_rst_n rises"});
    #(0.1);
    core_rst_n = 1'b1;
    core_reset_check = 1'b0;
    reset_released_cycle = cycle;
    ready_after_reset = -1;
    $display("core reset released at %0.1f ns", $realtime);
  endtask

  task automatic clear_line_faults_when_up();
    wait_cycles(20);
    wait_link_up(5000);
    wait_cycles(40);
    partner.line_faults = 1'b0;
  endtask

  // Resets of the partner's own domains, asserted and released together
  task automatic partner_reset(bit core, bit tx, bit rx, int length);
    @(negedge core_clk);
    faults_expected = 1'b1;
    $display("partner reset (core %0d, tx %0d, rx %0d) asserted at %0.1f ns", core, tx, rx, $realtime);
    partner_core_rst_n = !core;
    partner_tx_rst_n = !tx;
    partner_rx_rst_n = !rx;
    wait_cycles(length);
    partner_core_rst_n = 1'b1;
    partner_tx_rst_n = 1'b1;
    partner_rx_rst_n = 1'b1;
    $display("partner reset released at %0.1f ns", $realtime);
  endtask

  // Waits until the engine has sent this many frames for the first time in all
  task automatic wait_new_frames(int count, int limit);
    int waited;
    waited = 0;
    while (partner.new_frames < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (partner.new_frames < count) fail($sformatf("the engine sent %0d new frames, expected %0d", partner.new_frames, count));
  endtask

  // Waits until every stripe has completed and every partner frame is delivered
  task automatic wait_quiet(int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      wait_cycles(16);
      waited += 16;
      done = host_idle() && cpl_stripe == stripe_size.size()
             && partner_frame.size() >= partner.frames_wanted
             && partner_frames_delivered == partner_frame.size()
             && partner.tx_base == partner_frame.size()
             && (stripe_size.size() == 0 || stripe_closed[stripe_size.size() - 1]);
    end
    if (!done) begin
      fail($sformatf("not quiet after %0d cycles: stripes %0d of %0d complete, partner frames %0d of %0d delivered, %0d committed",
                     limit, cpl_stripe, stripe_size.size(), partner_frames_delivered, partner_frame.size(), partner.tx_base));
    end
    wait_cycles(50);
  endtask

  // Run summary
  task automatic finish_run();
    checking = 1'b0;
    if (packet_open) begin
      fail("an m_axis packet is still open at the end");
    end
    for (int s = 0; s < stripe_size.size(); s++) begin
      if (stripe_epoch[s] == epoch && stripe_tags_returned[s] != stripe_size[s]) begin
        fail($sformatf("stripe %0d returned %0d of %0d tags", s, stripe_tags_returned[s], stripe_size[s]));
      end
    end
    $display("summary: test %s, %0d stripes, %0d completions, %0d host beats (%0d dropped), engine frames accepted %0d, partner frames %0d delivered, %0d error packets",
             test_name, stripe_size.size(), cpl_count, host_beats_taken, host_dropped_beats,
             partner.frames_accepted, partner_frames_delivered, error_packets);
    $display("summary: engine dry-outs inside frames %0d (%0d in delta frames), frames with header errors %0d, IDLE under a short cap %0d, beats not all zero during a tx reset %0d",
             partner.dry_outs, partner.delta_dry_outs, partner.header_errors, partner.short_cap_idles, partner.tx_reset_beats);
    $display("summary: new frames with their kind checked %0d (%0d after a go-back, %0d telling)", partner.order_checks,
             partner.order_goback_checks, partner.order_telling);
    if (partner.dry_outs > 5) fail($sformatf("%0d dry-outs inside frames in all", partner.dry_outs));
    $display("summary: engine NAKs %0d (beats %0d), partner replays %0d (timer %0d), restarts %0d, engine frames sent %0d",
             partner.engine_naks, partner.engine_nak_beats, partner.replays, partner.timer_replays,
             partner.restarts, partner.engine_starts);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  endtask

  // Watchdog
  real watchdog_us = 400.0;

  always @(negedge core_clk) begin
    if (error_count > 500) begin
      finish_run();
    end
  end

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // Tests
  task automatic test_workload();
    int stripes;
    real cycles;
    stripes = 10;
    partner.check_dry_out = 1'b1;
    partner.frames_wanted = 150;
    for (int s = 0; s < stripes; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    wait_quiet(30000);

    // Steady state: the first stripes fill the pipeline, and the last one's delta
    // frames run back to back with no data behind them, so both ends are left out.
    if (stripe_done_time[stripes - 2] > 0 && stripe_done_time[2] > 0) begin
      cycles = real'(stripe_done_time[stripes - 2] - stripe_done_time[2]) / real'(stripes - 4) / period_ns;
      $display("FIGURE stripe_cycles %0d", int'(cycles + 0.5));
      if (int'(cycles + 0.5) > 900) fail($sformatf("a full stripe takes %0d core cycles, more than 900", int'(cycles + 0.5)));
    end else begin
      fail("stripe times missing");
    end
  endtask

  task automatic test_idle();
    logic [31:0] data;
    int starts;
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_0001, "ID");
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL reset");
    reg_expect(REG_STATUS, 32'h0000_03F7, 32'h1, "STATUS idle");
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd1024, "REPLAY_TIMEOUT reset");
    reg_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'd32, "WINDOW reset");
    reg_expect(REG_PAUSE_MARK, 32'hFFFF_FFFF, 32'd10, "PAUSE_MARK reset");
    for (logic [11:0] address = REG_CRC_ERRORS; address <= REG_SEGMENT_ERRORS; address += 12'h4) begin
      if (address != REG_RESTARTS) begin
        reg_expect(address, 32'hFFFF_FFFF, 32'h0, "counter after reset");
      end
    end
    reg_expect(12'h044, 32'hFFFF_FFFF, 32'h0, "unused address");
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unused address");
    reg_write_value(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_0001, "ID after a write");
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd777);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, 32'd777, "REPLAY_TIMEOUT write");
    reg_write_value(REG_WINDOW, 32'd40);
    reg_expect(REG_WINDOW, 32'h0000_003F, 32'd32, "WINDOW above 32");
    reg_write_value(REG_WINDOW, 32'd12);
    reg_expect(REG_WINDOW, 32'h0000_003F, 32'd12, "WINDOW write");
    reg_write_value(REG_PAUSE_MARK, 32'd7);
    reg_expect(REG_PAUSE_MARK, 32'h0000_001F, 32'd7, "PAUSE_MARK write");
    wait_cycles(300);
    if (partner.engine_credit != 8'd12) fail($sformatf("engine advertises credit %0d after WINDOW 12", partner.engine_credit));

    // Reads leave the registers as written
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd777, "REPLAY_TIMEOUT read again");
    reg_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'd12, "WINDOW read again");
    reg_expect(REG_PAUSE_MARK, 32'hFFFF_FFFF, 32'd7, "PAUSE_MARK read again");
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL read again");
    reg_write_value(REG_WINDOW, 32'd32);
    reg_write_value(REG_PAUSE_MARK, 32'd10);
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd1024);
    wait_cycles(1500);
    reg_exactly(REG_RESTARTS, 0, "RESTARTS after power-on");
    reg_read(REG_CONTROL_CRC_ERRORS, data);
    if (data != 0) fail("control CRC errors on a clean idle link");
    if (partner.engine_starts != 0 || partner_frames_delivered != 0 || cpl_count != 0 || good_packets != 0) begin
      fail("traffic on an idle link");
    end

    // PAUSE_MARK limit
    reg_write_value(REG_PAUSE_MARK, 32'd40);
    reg_expect(REG_PAUSE_MARK, 32'hFFFF_FFFF, 32'd16, "PAUSE_MARK above 16");
    reg_write_value(REG_PAUSE_MARK, 32'd10);

    // A stripe taken into the banks with the link disabled, sent once it is enabled again
    reg_write_value(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL write");
    wait_engine_down(200);
    starts = partner.engine_starts;
    queue_stripe(SOURCES, 1'b1);
    wait_cycles(SOURCES * SEGMENT_BEATS + 200);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS with the link disabled");
    if (partner.engine_starts != starts) fail("engine sent a frame with CONTROL.link_enable clear");
    if (!host_idle()) fail("ingest stopped taking segments with the link disabled");
    reg_write_value(REG_CONTROL, 32'h1);
    wait_engine_up(3000);
    wait_quiet(20000);

    // RESTARTS cleared by a write
    reg_exactly(REG_RESTARTS, 1, "RESTARTS after the link was disabled");
    reg_write_value(REG_RESTARTS, 32'h0000_1234);
    reg_exactly(REG_RESTARTS, 0, "RESTARTS after a write");
    test_mode_resets();
  endtask

  // Releases the tx and rx resets and reads STATUS from the same falling edge on
  task automatic release_and_read_status(output logic [31:0] status);
    int waited;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge core_clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_reset_check = 1'b0;
    rx_reset_check = 1'b0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    reg_outstanding = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!reg_ack && waited < 10);
    if (!reg_ack) fail("no reg_ack for STATUS after a tx and rx reset");
    status = reg_rdata;
    reg_req = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic link_domains_reset();
    @(negedge core_clk);
    reset_asserted_cycle = cycle;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_reset_check = 1'b1;
    rx_reset_check = 1'b1;
    wait_cycles(6);
  endtask

  // In test mode the reset ports reach the domains directly, so STATUS shows the tx and rx
  // domains out of reset in the first read after the release, where the synchronizers
  // otherwise still hold them for two cycles.
  task automatic test_mode_resets();
    logic [31:0] status;
    partner.checks_on = 1'b0;
    partner.line_faults = 1'b1;
    partner.engine_tx_reset = 1'b1;
    link_domains_reset();
    release_and_read_status(status);
    if (status[2:1] != 2'b11) fail($sformatf("STATUS reads %08h in the first cycle after a tx and rx reset", status));
    link_domains_reset();
    test_mode = 1'b1;
    wait_cycles(2);
    release_and_read_status(status);
    if (status[2:1] != 2'b00) fail($sformatf("STATUS reads %08h in test mode after a tx and rx reset", status));
    link_domains_reset();
    test_mode = 1'b0;
    wait_cycles(4);
    partner.engine_tx_reset = 1'b0;
    release_and_read_status(status);
    partner.checks_on = 1'b1;
    clear_line_faults_when_up();
    wait_engine_up(3000);
  endtask

  task automatic test_rmw();
    int telling;
    int stripe;
    int last_delta;
    int waited;
    command_t fresh;
    command_t old;
    cpl_mode = 1;
    fresh = new_command(1'b0, 1'b0);
    old = fresh;
    old.tag = 16'(tag_next);
    tag_next++;
    old.parity_only = 1'b1;
    old.stripe_last = 1'b1;
    queue_segment(fresh, 0);
    queue_segment(old, 0);
    old = new_command(1'b1, 1'b0);
    queue_segment(old, 5);
    queue_segment(new_command(1'b0, 1'b0), 0);
    queue_segment(new_command(1'b0, 1'b1), 0);
    queue_stripe(SOURCES, 1'b0);
    queue_segment(new_command(1'b1, 1'b1), 3);
    queue_stripe(1, 1'b1);
    for (int k = 0; k < SOURCES - 1; k++) begin
      queue_segment(new_command(1'b0, 1'b0), 0);
    end
    queue_segment(new_command(1'b1, 1'b0), 0);
    queue_stripe(1, 1'b1);
    wait_quiet(30000);

    // Two one-segment stripes and a full one taken into the banks with the link disabled, so
    // that every frame is offered at once when it comes back. The first stripe's four data
    // frames and twelve delta frames, each paired with a data frame of the next stripes, end
    // on its last delta frame, which fills a window of 28 with the commit held. That frame
    // fails its CRC and is sent again, and the next new frame must then be a data frame,
    // although the second stripe's deltas are waiting too.
    telling = partner.order_telling;
    stripe = stripe_size.size();
    faults_expected = 1'b1;
    partner.restart_quiet = 1'b1;
    reg_write_value(REG_CONTROL, 32'h0);
    wait_engine_down(200);
    queue_stripe(1, 1'b1);
    queue_stripe(1, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    wait_cycles((SOURCES + 2) * SEGMENT_BEATS + 200);
    partner.credit_out = 8'(DATA_FRAMES + 2 * DELTA_FRAMES);
    partner.deliver_hold = 1'b1;
    last_delta = DELTA_KEY_BASE + stripe * DELTA_FRAMES + DELTA_FRAMES - 1;
    partner.in_target_key = last_delta;
    partner.in_target_mode = 1;
    reg_write_value(REG_CONTROL, 32'h1);
    wait_engine_up(3000);
    waited = 0;
    while (!(partner.key_starts.exists(last_delta) && partner.key_starts[last_delta] >= 2) && waited < 20000) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(200);
    partner.deliver_hold = 1'b0;
    partner.credit_out = 8'd32;
    wait_quiet(30000);
    if (partner.order_telling == telling) fail("no stripe's last delta frame met the next stripe's deltas and a data frame both waiting");
  endtask

  task automatic test_core_reset();
    int waited;
    logic [31:0] data;
    partner.frames_wanted = 60;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    waited = 0;
    while (!(host_beats_taken > 5 * SEGMENT_BEATS + 40 && packet_open && host_beat > 20) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (!packet_open) note("core reset without an open m_axis packet");
    reset_pulse("core", 12);
    wait (!first_cycle_read);
    for (int s = 0; s < 2; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    clear_line_faults_when_up();
    wait_quiet(40000);
    if (host_dropped_beats == 0) fail("no host beat was left to drop after the core reset");

    // The restart began while the core was in reset, so it is not counted
    reg_exactly(REG_RESTARTS, 0, "RESTARTS after a core reset");
    reg_read(REG_SEGMENT_ERRORS, data);
    if (data != 32'(host_dropped_runs)) begin
      fail($sformatf("SEGMENT_ERRORS is %0d after %0d runs of dropped beats (%0d beats)", data, host_dropped_runs,
                     host_dropped_beats));
    end
  endtask

  task automatic test_domain_reset(string domain);
    int waited;
    partner.frames_wanted = 60;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    waited = 0;
    while (!(host_beats_taken > 3 * SEGMENT_BEATS + 40 && partner_frames_delivered > 8) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (domain == "rx") begin
      partner.hold_engine_acks = 1'b1;
      wait_cycles(100);
    end

    // Hold the sink just as a frame ends, so that an acknowledged frame waits in the receive FIFO
    waited = 0;
    while (!(partner.tx_open && partner.tx_index == int'(partner_frame[partner.tx_id].beats)) && waited < 2000) begin
      @(posedge link_channel_pkg::rx_clock);
      waited++;
    end
    tready_force_low = 1'b1;
    wait_cycles(60);
    $display("at the %s reset: partner frames ended %0d, delivered %0d, m_axis packet open %0d",
             domain, partner.tx_id + 1, partner_frames_delivered, packet_open);
    fork
      reset_pulse(domain, 12);
      begin
        wait_cycles(4);
        partner.hold_engine_acks = 1'b0;
      end
    join
    if (domain == "rx") begin
      tready_force_low = 1'b0;
    end else begin
      wait_cycles(20);
      tready_force_low = 1'b0;
    end
    clear_line_faults_when_up();
    wait_quiet(40000);
    reg_exactly(REG_RESTARTS, 1, "RESTARTS");
  endtask

  // The host stops a few words into a segment's third frame. The segment started while the
  // link was down, so its frames are read from the banks, and once the link is up the frame
  // before the stalled one fails its CRC. The go-back then reaches words that ingest has not
  // written yet (model variant early-replay).
  localparam int REPLAY_STALL_CYCLES = 1500;

  task automatic bad_start_stall();
    command_t commands[SOURCES];
    int segment;
    int stalled;
    int waited;
    partner.restart_quiet = 1'b1;
    reg_write_value(REG_CONTROL, 32'h0);
    wait_engine_down(200);
    segment = segment_command.size() + 1;
    for (int k = 0; k < SOURCES; k++) begin
      commands[k] = new_command(1'b0, k == SOURCES - 1);
      queue_segment(commands[k], 0);
    end
    partner.target_starts.delete();
    partner.in_target_key = segment * DATA_FRAMES + 1;
    partner.in_target_mode = 1;
    stall_begin = -1;
    stall_end = -1;
    stall_beat = 2 * DATA_FRAME_BEATS + 4;
    stall_cycles = REPLAY_STALL_CYCLES;
    stall_tag = int'(commands[1].tag);
    waited = 0;
    while (stall_begin < 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    reg_write_value(REG_CONTROL, 32'h1);
    wait_quiet(30000);
    stalled = segment * DATA_FRAMES + 2;
    if (partner.target_starts.size() < 2 || stall_end < 0 || !partner.key_first_at.exists(stalled)) begin
      fail("no replay of the frame before the stalled one");
    end else begin
      if (partner.target_starts[1] > real'(stall_end) * period_ns) begin
        fail("the replay of the frame before the stalled one did not start during the host stall");
      end
      if (partner.key_first_at[stalled] < real'(stall_end) * period_ns) begin
        fail("the stalled frame was sent before the host had written it");
      end
    end
  endtask

  task automatic test_bad_start();
    int last_stripe;
    int waited;
    logic [31:0] timeouts;
    real timer_cycles;
    partner.frames_wanted = 30;
    faults_expected = 1'b1;
    last_stripe = stripe_size.size() + 2;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    partner.in_corrupt_start_at = '{3, 20};
    partner.out_corrupt_start_at = '{4, 15};
    partner.in_target_key = DELTA_KEY_BASE + last_stripe * DELTA_FRAMES + DELTA_FRAMES - 1;
    partner.in_target_mode = 2;
    wait_quiet(60000);
    reg_at_least(REG_CONTROL_CRC_ERRORS, 2, "CONTROL_CRC_ERRORS");
    reg_at_least(REG_NAKS_SENT, 1, "NAKS_SENT");
    reg_at_least(REG_NAKS_RECEIVED, 1, "NAKS_RECEIVED");
    reg_at_least(REG_REPLAYS, 2, "REPLAYS");
    reg_at_least(REG_TIMEOUTS, 1, "TIMEOUTS");
    bad_start_stall();

    // Largest REPLAY_TIMEOUT, with the partner's acknowledge held from before two stripes.
    // Its commit then leads the acknowledge, and the window counts from the acknowledge.
    reg_read(REG_TIMEOUTS, timeouts);
    reg_write_value(REG_REPLAY_TIMEOUT, 32'h0000_FFFF);
    partner.ack_release_on_repeat = 1'b1;
    partner.hold_acks();
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    waited = 0;
    while (partner.hold_repeat_at < 0.0 && waited < 70000) begin
      wait_cycles(100);
      waited += 100;
    end
    if (partner.hold_repeat_at < 0.0 || partner.hold_first_start_at < 0.0) begin
      fail("no timer replay with REPLAY_TIMEOUT at 65535");
    end else begin
      timer_cycles = (partner.hold_repeat_at - partner.hold_first_start_at) / period_ns;
      $display("first frame sent again %0.1f cycles after the first START with REPLAY_TIMEOUT 65535", timer_cycles);
      if (timer_cycles < 65535.0 - 100.0 || timer_cycles > 65535.0 + 300.0) begin
        fail($sformatf("timer replay %0.1f cycles after the first START with REPLAY_TIMEOUT 65535", timer_cycles));
      end
    end
    if (partner.ack_window_peak != 32) begin
      fail($sformatf("engine sent %0d frames past the partner's held acknowledge, expected the window of 32",
                     partner.ack_window_peak));
    end
    partner.ack_hold = 1'b0;
    wait_quiet(30000);
    reg_exactly(REG_TIMEOUTS, int'(timeouts) + 1, "TIMEOUTS after a replay at REPLAY_TIMEOUT 65535");
  endtask

  localparam int ACK_RACE_ATTEMPTS = 20;
  localparam int ACK_RACE_SPAN = 10;
  localparam int ACK_RACE_FIRST_BEAT = 194;

  // Waits until the engine has sent no START for a while
  task automatic wait_engine_silent(int quiet_cycles);
    int starts;
    int still;
    int waited;
    starts = partner.engine_starts;
    still = 0;
    waited = 0;
    while (still < quiet_cycles && waited < 20000) begin
      wait_cycles(1);
      waited++;
      still++;
      if (partner.engine_starts != starts) begin
        starts = partner.engine_starts;
        still = 0;
      end
    end
  endtask

  task automatic test_bad_nak();
    int waited;
    logic [31:0] timeouts;
    partner.frames_wanted = 30;
    partner.frame_gap = 2;
    faults_expected = 1'b1;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    partner.in_corrupt_payload_at = '{4};
    partner.out_blind_naks = 3;
    partner.out_k_payload_at = '{5};
    partner.out_corrupt_payload_at = '{12};
    partner.in_blind_naks = 2;
    wait (partner.engine_starts >= 14);
    partner.out_fake_ack = 1'b1;
    wait (!partner.out_fake_ack);
    partner.in_corrupt_payload_at = '{partner.engine_starts + 1};
    wait_quiet(60000);
    reg_at_least(REG_CRC_ERRORS, 1, "CRC_ERRORS");
    reg_at_least(REG_NAKS_SENT, 2, "NAKS_SENT");
    reg_at_least(REG_NAKS_RECEIVED, 2, "NAKS_RECEIVED");
    reg_at_least(REG_CONTROL_CRC_ERRORS, 3, "CONTROL_CRC_ERRORS");

    // Partner acknowledge held, then released a beat later each time around the moment
    // the replay timer expires, so that late acknowledges meet the go-back
    reg_read(REG_TIMEOUTS, timeouts);
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd200);
    for (int attempt = 0; attempt < ACK_RACE_ATTEMPTS; attempt++) begin
      wait_engine_silent(100);
      partner.ack_release_after = ACK_RACE_FIRST_BEAT + attempt % ACK_RACE_SPAN;
      partner.hold_acks();
      queue_segment(new_command(1'b0, attempt == ACK_RACE_ATTEMPTS - 1), 0);
      waited = 0;
      while (partner.ack_hold && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (partner.ack_hold) fail("acknowledges still held");
    end
    partner.ack_release_after = -1;
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd1024);
    wait_quiet(30000);
    reg_at_least(REG_TIMEOUTS, int'(timeouts) + 1, "TIMEOUTS after acknowledges held");
  endtask

  task automatic test_delta_nak();
    int stripe_a;
    logic [31:0] data;
    faults_expected = 1'b1;
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd6000);
    stripe_a = stripe_size.size() + 3;
    queue_stripe(1, 1'b1);
    queue_stripe(2, 1'b1);
    queue_stripe(3, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    partner.in_target_key = DELTA_KEY_BASE + stripe_a * DELTA_FRAMES + 10;
    partner.in_target_mode = 1;
    partner.out_blind_nak_hold = 1'b1;
    partner.release_on_stripe = stripe_a + 1;
    wait_quiet(60000);
    if (partner.released_at < 0.0) fail("the next stripe's pass never ran while the delta frame was outstanding");
    reg_at_least(REG_NAKS_RECEIVED, 1, "NAKS_RECEIVED");
    reg_read(REG_TIMEOUTS, data);
    if (data != 0) fail("the delta replay came from the timer, not from the negative acknowledge");
    delta_nak_held_commit();
  endtask

  // A stripe acknowledged with its commit held while the next stripes arrive (model variant
  // free-at-ack). Its slots stay taken, so a fifth stripe cannot start, and its tags wait
  // for the commit. A partner rx reset then loses the acknowledged frames, which come again
  // from the banks.
  localparam int HELD_COMMIT_CYCLES = 3000;

  task automatic delta_nak_held_commit();
    int held;
    int accepted;
    int waited;
    held = stripe_size.size();
    accepted = partner.frames_accepted;
    partner.deliver_hold = 1'b1;
    for (int s = 0; s < SLOTS + 1; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    waited = 0;
    while (partner.frames_accepted < accepted + DATA_FRAMES * SOURCES + DELTA_FRAMES && waited < 20000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (partner.frames_accepted < accepted + DATA_FRAMES * SOURCES + DELTA_FRAMES) begin
      fail("the stripe with its commit held was not acknowledged");
    end
    wait_cycles(HELD_COMMIT_CYCLES);
    if (stripe_size.size() > held + SLOTS) begin
      fail($sformatf("stripe %0d started while the %0d stripes before it held every slot", held + SLOTS, SLOTS));
    end
    if (cpl_stripe > held) fail("tags of a stripe returned before its commit");
    partner_reset(1'b0, 1'b0, 1'b1, 12);
    partner.deliver_hold = 1'b0;
    wait_link_up(5000);
    wait_quiet(60000);
  endtask

  task automatic test_partner_stream();
    logic [31:0] data;
    partner.frames_wanted = 120;
    queue_stripe(SOURCES, 1'b1);
    wait_quiet(40000);
    if (error_packets != 0) fail($sformatf("%0d m_axis error packets with tready held high", error_packets));
    if (partner.engine_nak_beats != 0) fail("the engine sent negative acknowledges with tready held high");
    reg_read(REG_RX_OVERFLOWS, data);
    if (data != 0) fail("receive FIFO overflows with tready held high");
    reg_read(REG_CRC_ERRORS, data);
    if (data != 0) fail("CRC errors on a clean link");
  endtask

  task automatic test_tready_bursts();
    logic [31:0] data;
    logic [31:0] restarts;
    int waited;
    int delivered;
    int closed;
    partner.frames_wanted = 80;
    tready_mode = 1;
    for (int s = 0; s < 2; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    wait (partner_frame.size() >= 80);
    wait_cycles(1500);
    tready_mode = 0;

    // Partner restart while an acknowledged frame and the next one's head wait behind a held sink
    reg_read(REG_RESTARTS, restarts);
    partner.frames_wanted = partner_frame.size() + 20;
    waited = 0;
    while (!(partner.up && partner.tx_open && partner.tx_index == int'(partner_frame[partner.tx_id].beats)) && waited < 20000) begin
      @(posedge link_channel_pkg::rx_clock);
      waited++;
    end
    if (waited >= 20000) fail("no partner frame to hold before the partner restart");
    tready_force_low = 1'b1;
    delivered = partner_frames_delivered;
    closed = closing_beats;
    wait_cycles(150);
    faults_expected = 1'b1;
    partner.restart_now = 1'b1;
    wait_cycles(200);
    if (partner_frames_delivered != delivered) fail("m_axis delivered a frame while tready was held low");
    tready_force_low = 1'b0;
    wait_link_up(5000);
    wait_quiet(40000);
    if (closing_beats == closed) fail("no closing beat for the m_axis packet open at the partner restart");
    reg_exactly(REG_RESTARTS, int'(restarts) + 1, "RESTARTS after a partner restart");
    reg_read(REG_RX_OVERFLOWS, data);
    $display("receive FIFO overflows %0d, error packets %0d, partner replays %0d, partner restarts %0d", data, error_packets,
             partner.replays, partner.restarts);
  endtask

  task automatic test_flow_control();
    int waited;
    partner.credit_out = 8'd4;
    partner.deliver_delay = 100;
    partner.frames_wanted = 40;
    cpl_mode = 1;
    queue_stripe(1, 1'b1);
    queue_stripe(3, 1'b1);
    queue_stripe(SOURCES, 1'b0);
    queue_stripe(2, 1'b1);
    wait_cycles(400);
    partner.pause_out = 1'b1;
    wait_cycles(350);
    partner.pause_out = 1'b0;
    reg_write_value(REG_WINDOW, 32'd6);
    wait_cycles(600);
    if (partner.engine_credit != 8'd6) fail($sformatf("engine advertises credit %0d after WINDOW 6", partner.engine_credit));
    partner.pause_out = 1'b1;
    wait_cycles(250);
    partner.pause_out = 1'b0;
    wait_quiet(60000);

    // Partner credit of 48 with its commit held
    reg_write_value(REG_WINDOW, 32'd32);
    partner.credit_out = 8'd48;
    partner.deliver_hold = 1'b1;
    partner.window_peak = 0;
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    waited = 0;
    while (partner.window_peak < 32 && waited < 8000) begin
      wait_cycles(50);
      waited += 50;
    end
    wait_cycles(600);
    if (partner.window_peak != 32) fail($sformatf("engine sent %0d frames past the commit under a credit of 48", partner.window_peak));
    partner.deliver_hold = 1'b0;
    wait_quiet(60000);

    // Partner acknowledge held while its commit goes on, so the window counts from the acknowledge
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd20000);
    partner.credit_out = 8'd32;
    partner.hold_acks();
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    waited = 0;
    while (partner.ack_window_peak < 32 && waited < 8000) begin
      wait_cycles(50);
      waited += 50;
    end
    wait_cycles(600);
    if (partner.ack_window_peak != 32) begin
      fail($sformatf("engine sent %0d frames past the partner's held acknowledge, expected the window of 32",
                     partner.ack_window_peak));
    end
    partner.ack_hold = 1'b0;
    wait_quiet(60000);
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd1024);
  endtask

  // Partner power-on: its core and tx domains reset together while the engine holds frames of
  // several stripes. Frames acknowledged but not delivered, and frames delivered whose commit
  // has not reached the engine, are all held. The engine sends them again with new numbers,
  // which count as sent once, so every stripe of the run completes with status 0.
  localparam int POWER_ON_HOLD_AFTER = 45;
  localparam int POWER_ON_HELD_CYCLES = 1500;
  localparam int POWER_ON_DELIVER_BEATS = 6;
  localparam int POWER_ON_CLEARANCE = 40;

  task automatic test_partner_power_on();
    logic [31:0] restarts;
    int waited;
    int first_new;
    reg_read(REG_RESTARTS, restarts);
    partner.frames_wanted = partner_frame.size() + 150;
    first_new = partner.new_frames;
    clean_from_stripe = stripe_size.size();
    for (int s = 0; s < 4; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end

    // Our commit 0xFF after the reset must not fall among the engine's frames in flight, so
    // the reset waits until they are well past it
    wait_new_frames(first_new + POWER_ON_HOLD_AFTER, 20000);
    waited = 0;
    while (8'(partner.engine_header[16] - 8'hFF) <= 8'(POWER_ON_CLEARANCE) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    partner.deliver_hold = 1'b1;
    wait_cycles(POWER_ON_HELD_CYCLES);
    waited = 0;
    while (!packet_open && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    partner.deliver_hold = 1'b0;
    repeat (POWER_ON_DELIVER_BEATS) @(posedge link_channel_pkg::rx_clock);
    if (!packet_open) note("partner power-on without an m_axis packet open");
    $display("at the partner power-on: engine frames sent %0d, waiting for delivery %0d, m_axis packet open %0d",
             partner.new_frames - first_new, partner.delivery_seq.size(), packet_open);
    partner_reset(1'b1, 1'b1, 1'b0, 20);
    wait_link_up(5000);
    if (partner.power_ons != 1) fail($sformatf("%0d partner power-ons, expected 1", partner.power_ons));

    // One more stripe after the restart
    queue_stripe(SOURCES, 1'b1);
    wait_quiet(60000);
    $display("engine frames delivered again after the partner power-on %0d", partner.redelivered);
    reg_exactly(REG_RESTARTS, int'(restarts) + 1, "RESTARTS after a partner power-on");
  endtask

  // Replay timer against a partner pause and a host stall
  localparam int TIMER_SHORT = 200;
  localparam int STALL_CYCLES = 5 * TIMER_SHORT;

  task automatic test_partner_pause();
    logic [31:0] timeouts;
    int repeats;
    int waited;
    logic [7:0] seq;
    reg_read(REG_TIMEOUTS, timeouts);
    repeats = partner.starts_repeated;
    reg_write_value(REG_REPLAY_TIMEOUT, TIMER_SHORT);
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);

    // Once inside a data frame and once inside a delta frame
    for (int kind = 0; kind < 2; kind++) begin
      waited = 0;
      while (!(partner.engine_open && partner.engine_header[17] == 8'(kind) && partner.engine_payload_beats >= 12)
             && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      seq = partner.engine_header[16];
      partner.pause_out = 1'b1;
      wait_cycles(STALL_CYCLES);
      if (!partner.engine_open || partner.engine_header[16] != seq) begin
        fail($sformatf("engine frame %0d did not wait open through a pause of %0d cycles", seq, STALL_CYCLES));
      end
      partner.pause_out = 1'b0;
    end
    wait_quiet(40000);
    reg_exactly(REG_TIMEOUTS, int'(timeouts), "TIMEOUTS after partner pauses");
    if (partner.starts_repeated != repeats) begin
      fail($sformatf("engine sent %0d frames again around partner pauses", partner.starts_repeated - repeats));
    end
  endtask

  task automatic test_host_stall();
    logic [31:0] timeouts;
    int repeats;
    int waited;
    int stall_at[2];
    command_t commands[SOURCES];
    reg_read(REG_TIMEOUTS, timeouts);
    repeats = partner.starts_repeated;
    reg_write_value(REG_REPLAY_TIMEOUT, TIMER_SHORT);
    for (int k = 0; k < SOURCES; k++) begin
      commands[k] = new_command(1'b0, k == SOURCES - 1);
      queue_segment(commands[k], 0);
    end

    // In the second segment's first frame, then in the last segment's third frame
    stall_at = '{20, 2 * DATA_FRAME_BEATS + 20};
    for (int attempt = 0; attempt < 2; attempt++) begin
      stall_begin = -1;
      stall_end = -1;
      stall_beat = stall_at[attempt];
      stall_cycles = STALL_CYCLES;
      stall_tag = int'(commands[attempt == 0 ? 1 : SOURCES - 1].tag);
      waited = 0;
      while (stall_begin < 0 && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      if (stall_begin < 0) begin
        fail("the host never reached the beat of its stall");
        break;
      end
      wait_cycles(STALL_CYCLES - 20);
      if (!partner.engine_open || partner.engine_header[17] != 8'd0
          || {partner.engine_header[19], partner.engine_header[18]} != 16'(stall_tag)
          || partner.engine_header[21][3:0] != 4'(stall_beat / DATA_FRAME_BEATS)) begin
        fail($sformatf("the engine's data frame %0d of tag %04h was not waiting open at the end of a host stall",
                       stall_beat / DATA_FRAME_BEATS, stall_tag));
      end
      wait (stall_end >= 0);
    end
    wait_quiet(40000);
    reg_exactly(REG_TIMEOUTS, int'(timeouts), "TIMEOUTS after host stalls");
    if (partner.starts_repeated != repeats) begin
      fail($sformatf("engine sent %0d frames again around host stalls", partner.starts_repeated - repeats));
    end
  endtask

  // REPLAY_TIMEOUT 0: no timer, while negative acknowledges still go back
  localparam int TIMER_OFF_HOLD_CYCLES = 8000;
  localparam int NAK_REPEAT_CYCLES = 1024;

  task automatic test_timer_off();
    logic [31:0] timeouts;
    logic [31:0] replays;
    logic [31:0] naks;
    int repeats;
    int starts;
    int waited;
    int key;
    real gap;
    reg_write_value(REG_REPLAY_TIMEOUT, 32'h0);
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'h0, "REPLAY_TIMEOUT write of 0");
    reg_read(REG_TIMEOUTS, timeouts);
    repeats = partner.starts_repeated;

    // Acknowledge held over two stripes: the engine stops 32 frames past it and waits
    partner.hold_acks();
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    waited = 0;
    while (partner.ack_window_peak < 32 && waited < TIMER_OFF_HOLD_CYCLES) begin
      wait_cycles(10);
      waited += 10;
    end
    starts = partner.engine_starts;
    wait_cycles(TIMER_OFF_HOLD_CYCLES - waited);
    if (partner.ack_window_peak != 32) begin
      fail($sformatf("engine sent %0d frames past the partner's held acknowledge, expected the window of 32",
                     partner.ack_window_peak));
    end
    if (partner.engine_starts != starts) begin
      fail($sformatf("engine sent %0d frames while stopped at the window with REPLAY_TIMEOUT 0", partner.engine_starts - starts));
    end
    if (partner.starts_repeated != repeats) begin
      fail($sformatf("engine sent %0d frames again with REPLAY_TIMEOUT 0 and the acknowledge held",
                     partner.starts_repeated - repeats));
    end
    partner.ack_hold = 1'b0;
    wait_quiet(40000);
    reg_exactly(REG_TIMEOUTS, int'(timeouts), "TIMEOUTS with REPLAY_TIMEOUT 0");

    // A data frame that fails its CRC once is sent again once, by the negative acknowledge
    faults_expected = 1'b1;
    reg_read(REG_REPLAYS, replays);
    reg_read(REG_NAKS_RECEIVED, naks);
    key = segment_command.size() * DATA_FRAMES + 1;
    partner.target_starts.delete();
    partner.in_target_key = key;
    partner.in_target_mode = 3;
    partner.in_target_count = 1;
    queue_stripe(1, 1'b1);
    wait_quiet(30000);
    if (partner.target_starts.size() != 2) begin
      fail($sformatf("a frame that failed once was sent %0d times with REPLAY_TIMEOUT 0", partner.target_starts.size()));
    end
    reg_exactly(REG_REPLAYS, int'(replays) + 1, "REPLAYS after one negative acknowledge");
    reg_exactly(REG_NAKS_RECEIVED, int'(naks) + 1, "NAKS_RECEIVED after one negative acknowledge");

    // A stripe's last frame failing twice, with nothing behind it. The negative acknowledge
    // that names it again is ignored for the reset value's window after the replay started.
    reg_read(REG_REPLAYS, replays);
    key = DELTA_KEY_BASE + stripe_size.size() * DELTA_FRAMES + DELTA_FRAMES - 1;
    partner.target_starts.delete();
    partner.in_target_key = key;
    partner.in_target_count = 2;
    queue_stripe(1, 1'b1);
    wait_quiet(30000);
    if (partner.target_starts.size() != 3) begin
      fail($sformatf("a frame that failed twice was sent %0d times with REPLAY_TIMEOUT 0", partner.target_starts.size()));
    end else begin
      gap = (partner.target_starts[2] - partner.target_starts[1]) / period_ns;
      $display("second replay %0.1f cycles after the first with REPLAY_TIMEOUT 0", gap);
      if (gap < real'(NAK_REPEAT_CYCLES) - 50.0 || gap > real'(NAK_REPEAT_CYCLES) + 100.0) begin
        fail($sformatf("second replay of a frame named again %0.1f cycles after the first, expected %0d", gap, NAK_REPEAT_CYCLES));
      end
    end
    reg_exactly(REG_REPLAYS, int'(replays) + 2, "REPLAYS after a negative acknowledge named again");
    reg_exactly(REG_TIMEOUTS, int'(timeouts), "TIMEOUTS with REPLAY_TIMEOUT 0 after negative acknowledges");
  endtask

  // Second reset while RESYNC beats of the first handshake are still arriving (model variant
  // no-round). A long line toward the engine keeps them in flight long enough.
  localparam int LONG_LINE_BEATS = 200;
  localparam realtime LINK_BEAT_NS = 8.0;

  task automatic test_no_round();
    logic [31:0] restarts;
    logic [31:0] status;
    int waited;
    int accepted;
    int delivered;
    int partner_restarts;
    int first_new;
    realtime earliest;
    faults_expected = 1'b1;
    partner.line_delay = LONG_LINE_BEATS;
    wait_cycles(LONG_LINE_BEATS + 100);

    // Engine tx reset, then its core reset once the partner has accepted a frame after the
    // restart, with the partner's RESYNC beats still on the line
    first_new = partner.new_frames;
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    wait_new_frames(first_new + 6, 20000);
    partner_restarts = partner.restarts;
    reset_pulse("tx", 12);
    waited = 0;
    while (!(partner.restarts > partner_restarts && partner.up) && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    accepted = partner.frames_accepted;
    waited = 0;
    while (partner.frames_accepted == accepted && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (partner.frames_accepted == accepted) fail("the partner accepted no frame after the tx reset's restart");
    if (partner.resyncs_on_line() == 0) fail("no RESYNC of the first handshake was still on the line at the core reset");
    $display("core reset with %0d RESYNC beats of the first handshake on the line", partner.resyncs_on_line());
    partner_restarts = partner.restarts;
    reset_pulse("core", 12);
    wait (!first_cycle_read);

    // The engine comes up only on a RESYNC of the new handshake, which the partner sends once
    // it has heard the engine's new round, a line's length before it can arrive
    status = 32'h0;
    waited = 0;
    while (!status[0] && waited < 8000) begin
      reg_read(REG_STATUS, status);
      waited += 3;
    end
    if (partner.restarts == partner_restarts) begin
      fail("engine up after its core reset before the partner heard its new round");
    end else begin
      earliest = partner.restart_at + LINK_BEAT_NS * LONG_LINE_BEATS;
      if ($realtime < earliest) begin
        fail($sformatf("engine up after its core reset %0.1f ns before any RESYNC of the new handshake could reach it",
                       earliest - $realtime));
      end
    end
    queue_stripe(SOURCES, 1'b1);
    clear_line_faults_when_up();
    wait_quiet(40000);

    // The core reset cleared the counters, and its own restart began in reset
    reg_exactly(REG_RESTARTS, 0, "RESTARTS after a tx reset and a core reset");

    // The partner's own resets: tx, then core right after the engine delivered one of its frames
    reg_read(REG_RESTARTS, restarts);
    partner.frames_wanted = partner_frame.size() + 30;
    first_new = partner.new_frames;
    queue_stripe(SOURCES, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    wait_new_frames(first_new + 6, 20000);
    partner_reset(1'b0, 1'b1, 1'b0, 12);
    wait_link_up(5000);
    accepted = partner.frames_accepted;
    delivered = partner_frames_delivered;
    waited = 0;
    while (!(partner.frames_accepted > accepted && partner_frames_delivered > delivered) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) fail("no frame accepted and delivered in both directions after the partner's tx reset");
    partner_reset(1'b1, 1'b0, 1'b0, 12);
    wait_link_up(5000);
    wait_quiet(40000);
    reg_exactly(REG_RESTARTS, int'(restarts) + 2, "RESTARTS after the partner's tx and core resets");
  endtask

  // A core reset in mid-traffic, and a first beat waiting through it that is taken in the first
  // cycle s_axis_tready allows, with the lane write it causes
  task automatic test_reset_access();
    command_t first;
    int waited;
    longint taken;
    partner.frames_wanted = partner_frame.size() + 30;
    taken = host_beats_taken;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    waited = 0;
    while (!(host_beats_taken > taken + 2 * SEGMENT_BEATS + 40 && host_beat > 20) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    first = new_command(1'b0, 1'b0);
    watch_tag = int'(first.tag);
    watch_taken = -1;
    fork
      reset_pulse("core", 12);
      begin
        wait_cycles(3);
        host_command = first;
        host_beat = 0;
        host_data = random_beat();
        host_gap = 0;
        host_active = 1'b1;
      end
    join
    wait (!first_cycle_read);
    waited = 0;
    while (watch_taken < 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (watch_taken < 0) begin
      fail("the first beat offered through the core reset was not taken");
    end else begin
      $display("first beat after the core reset taken %0d cycles after the release", watch_taken - reset_released_cycle);
      if (watch_taken != ready_after_reset) begin
        fail($sformatf("the first beat after the core reset was taken %0d cycles after s_axis_tready rose",
                       watch_taken - ready_after_reset));
      end
    end
    queue_stripe(SOURCES - 1, 1'b1);
    queue_stripe(SOURCES, 1'b1);
    clear_line_faults_when_up();
    wait_quiet(40000);
    watch_tag = -1;
  endtask

  // Core resets of a single cycle inside delta frames
  // Pass reads come every few cycles while a delta frame is sent, so a read is usually in
  // the lanes when the reset falls. Every lane must drop it with the top: a response after
  // the release trips the top's read-to-FIFO latency assertion. Each reset falls at a
  // later payload beat, to meet the reads at another phase.
  localparam int SHORT_RESET_ATTEMPTS = 4;
  localparam int SHORT_RESET_FIRST_BEAT = 4;

  task automatic test_short_core_reset();
    int waited;
    for (int attempt = 0; attempt < SHORT_RESET_ATTEMPTS; attempt++) begin
      queue_stripe(SOURCES, 1'b1);
      queue_stripe(SOURCES, 1'b1);
      waited = 0;
      while (!(partner.engine_open && partner.engine_header[17] == 8'd1
               && partner.engine_payload_beats >= SHORT_RESET_FIRST_BEAT + 5 * attempt) && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 20000) begin
        fail("no delta frame on the link for a short core reset");
        break;
      end
      reset_pulse("core", 1);
      wait (!first_cycle_read);
      clear_line_faults_when_up();
    end

    // One stripe on clean lanes after the last reset
    queue_stripe(SOURCES, 1'b1);
    wait_quiet(40000);
    reg_exactly(REG_RESTARTS, 0, "RESTARTS after short core resets");
  endtask

  // A long idle stretch with the link up, then one segment, and after another one partner frame
  localparam int IDLE_WAKE_CYCLES = 3000;

  task automatic test_idle_wake();
    int starts;
    int delivered;
    int stripe;
    partner.frames_wanted = partner_frame.size() + 4;
    queue_stripe(SOURCES, 1'b1);
    wait_quiet(30000);
    for (int direction = 0; direction < 2; direction++) begin
      starts = partner.engine_starts;
      delivered = partner_frames_delivered;
      wait_cycles(IDLE_WAKE_CYCLES);
      if (partner.engine_starts != starts || partner_frames_delivered != delivered || !partner.up) begin
        fail("traffic or a link restart during the idle stretch");
      end
      if (direction == 0) begin
        stripe = stripe_size.size();
        queue_segment(new_command(1'b0, 1'b1), 0);
        wait_quiet(20000);
        if (partner.engine_starts != starts + DATA_FRAMES + DELTA_FRAMES) begin
          fail($sformatf("one segment after the idle stretch took %0d frames, expected %0d", partner.engine_starts - starts,
                         DATA_FRAMES + DELTA_FRAMES));
        end
        if (cpl_stripe != stripe + 1) fail("the segment after the idle stretch did not complete");
      end else begin
        partner.frames_wanted = partner_frame.size() + 1;
        wait_quiet(20000);
        if (partner_frames_delivered != delivered + 1) fail("the partner frame after the idle stretch was not delivered");
      end
    end
  endtask

  // Core reset with the sink stalled, then an rx reset while the closing beat is on offer.
  // The sink may still hold a packet open from before the core reset, so the closing beat
  // is owed until the sink has taken it.
  localparam int CLOSE_OFFER_CYCLES = 300;

  task automatic test_closing_beat_rx_reset();
    int waited;
    int closed;
    tready_force_low = 1'b1;
    closed = closing_beats;
    reset_pulse("core", 3);
    wait (!first_cycle_read);
    waited = 0;
    while (!(m_axis_tvalid && closing_beat()) && waited < CLOSE_OFFER_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (!(m_axis_tvalid && closing_beat())) begin
      fail("no closing beat offered after the core reset");
    end
    wait_cycles(5);
    reset_pulse("rx", 3);
    tready_force_low = 1'b0;

    // Partner frames after the rx reset must follow the closing beat
    partner.frames_wanted = partner_frame.size() + 4;
    clear_line_faults_when_up();
    wait_quiet(20000);
    if (closing_beats != closed + 1) begin
      fail($sformatf("%0d closing beats after the core and rx resets, expected 1", closing_beats - closed));
    end
  endtask

  // Waits until the partner has restarted for a reset of ours and STATUS shows the link up
  task automatic wait_restarted(int partner_restarts);
    int waited;
    waited = 0;
    while (!(partner.restarts > partner_restarts && partner.up) && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 5000) fail("the link did not restart after the reset");
    wait_engine_up(3000);
    wait_cycles(50);
  endtask

  // One frame each way fails its CRC, then rx resets of 1, 7 and 20 cycles on an idle link.
  // Nothing is received, sent or heard in them, so only RESTARTS may move.
  localparam int COUNT_RESET_LENGTHS[3] = '{1, 7, 20};
  localparam int COUNT_IDLE_CYCLES = 300;
  localparam int COUNTERS = 9;

  task automatic test_counts_link_reset();
    logic [31:0] previous[COUNTERS];
    logic [31:0] current;
    logic [11:0] address;
    int partner_restarts;
    faults_expected = 1'b1;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write_value(REG_CRC_ERRORS + 12'(4 * i), 32'h0);
    end
    partner.frames_wanted = partner_frame.size() + 1;
    partner.out_corrupt_payload_at = '{partner_frame.size()};
    partner.in_corrupt_payload_at = '{partner.engine_starts + 2};
    queue_stripe(1, 1'b1);
    wait_quiet(30000);
    reg_exactly(REG_CRC_ERRORS, 1, "CRC_ERRORS after one bad frame");
    reg_exactly(REG_NAKS_SENT, 1, "NAKS_SENT after one bad frame");
    reg_exactly(REG_NAKS_RECEIVED, 1, "NAKS_RECEIVED after one bad frame");
    reg_exactly(REG_REPLAYS, 1, "REPLAYS after one bad frame");

    foreach (COUNT_RESET_LENGTHS[attempt]) begin
      wait_cycles(COUNT_IDLE_CYCLES);
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(REG_CRC_ERRORS + 12'(4 * i), previous[i]);
      end
      partner_restarts = partner.restarts;
      reset_pulse("rx", COUNT_RESET_LENGTHS[attempt]);
      wait_restarted(partner_restarts);
      clear_line_faults_when_up();
      for (int i = 0; i < COUNTERS; i++) begin
        address = REG_CRC_ERRORS + 12'(4 * i);
        reg_read(address, current);
        $display("rx reset of %0d cycles: register %03h reads %0d, %0d before", COUNT_RESET_LENGTHS[attempt], address,
                 current, previous[i]);
        if (address == REG_RESTARTS) begin
          if (current != previous[i] + 1) begin
            fail($sformatf("RESTARTS rose by %0d at an rx reset of %0d cycles, expected 1", current - previous[i],
                           COUNT_RESET_LENGTHS[attempt]));
          end
        end else if (current != previous[i]) begin
          fail($sformatf("counter %03h rose from %0d to %0d at an rx reset of %0d cycles on an idle link", address,
                         previous[i], current, COUNT_RESET_LENGTHS[attempt]));
        end
      end
    end
  endtask

  // A tx reset, seven rx resets and another tx reset, of 1 to 10 cycles each, with the link
  // up again between them. Each reset begins one restart.
  localparam int RESTART_RESETS = 9;

  task automatic test_restarts_each_reset();
    logic [31:0] previous;
    logic [31:0] current;
    int partner_restarts;
    int length;
    string domain;
    reg_write_value(REG_RESTARTS, 32'h0);
    for (int k = 0; k < RESTART_RESETS; k++) begin
      domain = (k == 0 || k == RESTART_RESETS - 1) ? "tx" : "rx";
      length = 1 + (3 * k) % 10;
      reg_read(REG_RESTARTS, previous);
      partner_restarts = partner.restarts;
      reset_pulse(domain, length);
      wait_restarted(partner_restarts);
      reg_read(REG_RESTARTS, current);
      $display("reset %0d (%s, %0d cycles): RESTARTS %0d, %0d before", k + 1, domain, length, current, previous);
      if (current != previous + 1) begin
        fail($sformatf("RESTARTS rose by %0d at reset %0d (%s, %0d cycles), expected 1", current - previous, k + 1, domain,
                       length));
      end
    end
    clear_line_faults_when_up();
  endtask

  // Both ends take a core reset together, then a tx reset together some cycles after it, on
  // lines that still hold beats of the handshake between the two. Each end may hear the
  // other's RESYNC of the round that the tx reset ended, and must still come up on the latest
  // rounds and deliver frames both ways. The first pass judges the engine alone, since the
  // partner then never replaces a stale record by the sender's round.
  localparam int BOTH_LINE_BEATS[4] = '{12, 18, 30, 50};
  localparam int BOTH_TX_AFTER[4] = '{20, 30, 42, 60};
  localparam int BOTH_CORE_LENGTH = 3;
  localparam int BOTH_TX_LENGTH = 4;
  localparam int BOTH_UP_LIMIT = 20000;

  task automatic both_ends_reset(string domain, int length);
    fork
      reset_pulse(domain, length);
      begin
        @(posedge core_clk);
        #(1.0);
        if (domain == "core") partner_core_rst_n = 1'b0;
        else partner_tx_rst_n = 1'b0;
        wait_cycles(length);
        @(negedge core_clk);
        partner_core_rst_n = 1'b1;
        partner_tx_rst_n = 1'b1;
      end
    join
  endtask

  // Frames both ways once the link is up again
  task automatic both_ends_frames();
    int first_new;
    first_new = partner.new_frames;
    partner.frames_wanted = partner_frame.size() + 8;
    queue_stripe(SOURCES, 1'b1);
    clear_line_faults_when_up();
    wait_quiet(40000);
    if (partner.new_frames == first_new) fail("no engine frame sent after the restart");
  endtask

  // The partner's tx reset as the engine comes up from its own, with the engine's heard=0
  // RESYNC beats of that handshake still on the line. The partner records one and echoes the
  // engine's round from a later round of its own, which the engine must take as a new
  // handshake rather than answer.
  task automatic partner_restart_at_up(int line_beats);
    logic [31:0] status;
    int waited;
    partner.line_faults = 1'b1;
    partner.set_lines(line_beats);
    wait_link_up(5000);
    wait_cycles(2 * line_beats + 50);
    $display("partner tx reset as the engine comes up, line of %0d beats each way", line_beats);
    reset_pulse("tx", BOTH_TX_LENGTH);
    status = 32'h0;
    waited = 0;
    while (!status[0] && waited < 8000) begin
      reg_read(REG_STATUS, status);
      waited += 3;
    end
    partner_reset(1'b0, 1'b1, 1'b0, BOTH_TX_LENGTH);
    waited = 0;
    while (!partner.up && waited < BOTH_UP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner.up) begin
      fail($sformatf("link down %0d cycles after the partner's tx reset as the engine came up, line of %0d beats: partner round %0d heard %0d (engine round %0d recorded), engine's last RESYNC round %0d",
                     BOTH_UP_LIMIT, line_beats, partner.round, partner.peer_heard, partner.peer_round, partner.engine_round));
      return;
    end
    wait_engine_up(BOTH_UP_LIMIT);
    $display("link up %0d cycles after the partner's tx reset", waited);
    both_ends_frames();
  endtask

  // As above, with a power-on of the partner that repeats the round which the engine recorded
  // but not the expected number, since the partner had delivered frames before
  task automatic partner_power_on_at_up(int line_beats);
    logic [31:0] status;
    int waited;
    partner.line_faults = 1'b1;
    partner.set_lines(line_beats);
    wait_link_up(5000);
    if (partner.my_expected() == 8'h00) both_ends_frames();
    for (int attempt = 0; attempt < 4 && partner.round != 2'd0; attempt++) begin
      waited = partner.restarts;
      reset_pulse("tx", BOTH_TX_LENGTH);
      wait_restarted(waited);
    end
    if (partner.round != 2'd0) fail($sformatf("partner round %0d after four restarts", partner.round));
    wait_cycles(2 * line_beats + 50);
    $display("partner power-on as the engine comes up, line of %0d beats each way, partner expected %0d",
             line_beats, partner.my_expected());
    reset_pulse("tx", BOTH_TX_LENGTH);
    status = 32'h0;
    waited = 0;
    while (!status[0] && waited < 8000) begin
      reg_read(REG_STATUS, status);
      waited += 3;
    end
    if (partner.round != 2'd1) fail($sformatf("partner round %0d as the engine came up, expected 1", partner.round));
    partner_reset(1'b1, 1'b1, 1'b0, BOTH_TX_LENGTH);
    waited = 0;
    while (!partner.up && waited < BOTH_UP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner.up) begin
      fail($sformatf("link down %0d cycles after the partner's power-on as the engine came up, line of %0d beats: partner round %0d heard %0d, engine's last RESYNC round %0d",
                     BOTH_UP_LIMIT, line_beats, partner.round, partner.peer_heard, partner.engine_round));
      return;
    end
    wait_engine_up(BOTH_UP_LIMIT);
    $display("link up %0d cycles after the partner's power-on", waited);
    both_ends_frames();
  endtask

  task automatic test_both_ends_restart();
    int waited;
    faults_expected = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      partner.newer_round_rule = (pass == 1);
      foreach (BOTH_LINE_BEATS[line]) begin
        partner.line_faults = 1'b1;
        partner.set_lines(BOTH_LINE_BEATS[line]);
        foreach (BOTH_TX_AFTER[gap]) begin
          wait_link_up(5000);
          wait_cycles(2 * BOTH_LINE_BEATS[line] + 50);
          $display("both ends: core reset, tx reset %0d cycles after it, line of %0d beats each way, partner judging rounds %0d",
                   BOTH_TX_AFTER[gap], BOTH_LINE_BEATS[line], pass);
          both_ends_reset("core", BOTH_CORE_LENGTH);
          wait_cycles(BOTH_TX_AFTER[gap] - 1);
          both_ends_reset("tx", BOTH_TX_LENGTH);
          waited = 0;
          while (!partner.up && waited < BOTH_UP_LIMIT) begin
            wait_cycles(1);
            waited++;
          end
          if (!partner.up) begin
            fail($sformatf("link down %0d cycles after both ends' tx reset %0d cycles after their core reset, line of %0d beats: partner round %0d heard %0d (engine round %0d recorded), engine's last RESYNC round %0d",
                           BOTH_UP_LIMIT, BOTH_TX_AFTER[gap], BOTH_LINE_BEATS[line], partner.round, partner.peer_heard,
                           partner.peer_round, partner.engine_round));
            return;
          end
          wait_engine_up(BOTH_UP_LIMIT);
          $display("link up %0d cycles after the tx reset", waited);
          both_ends_frames();
        end
      end
    end
    partner.newer_round_rule = 1'b1;
    foreach (BOTH_LINE_BEATS[line]) begin
      partner_restart_at_up(BOTH_LINE_BEATS[line]);
    end
    partner_power_on_at_up(BOTH_LINE_BEATS[3]);
    partner.set_lines(0);
  endtask

  // REPLAY_TIMEOUT far below the acknowledge delay, with the partner sending back to back on
  // a longer line. Timeouts repeat, but every frame must still get through.
  localparam int SHORT_TIMEOUT = 60;
  localparam int SHORT_TIMEOUT_LINE_BEATS = 30;

  task automatic test_short_replay_timeout();
    logic [31:0] timeouts;
    faults_expected = 1'b1;
    partner.line_delay = SHORT_TIMEOUT_LINE_BEATS;
    wait_cycles(SHORT_TIMEOUT_LINE_BEATS + 100);
    reg_write_value(REG_REPLAY_TIMEOUT, SHORT_TIMEOUT);
    partner.frames_wanted = partner_frame.size() + 60;
    for (int s = 0; s < 3; s++) begin
      queue_stripe(SOURCES, 1'b1);
    end
    wait_quiet(20000);
    reg_read(REG_TIMEOUTS, timeouts);
    $display("TIMEOUTS %0d with REPLAY_TIMEOUT %0d", timeouts, SHORT_TIMEOUT);
  endtask

  // The no_round sequence with a tx reset second, at several lengths. The restart it begins
  // moves to a new round however long the reset is.
  localparam int ROUND_RESET_LENGTHS[4] = '{10, 14, 18, 21};

  task automatic test_tx_reset_round();
    logic [31:0] status;
    logic [1:0] round;
    int waited;
    int accepted;
    int partner_restarts;
    int first_new;
    int resyncs;
    int length;
    realtime earliest;
    faults_expected = 1'b1;
    partner.line_delay = LONG_LINE_BEATS;
    wait_cycles(LONG_LINE_BEATS + 100);
    foreach (ROUND_RESET_LENGTHS[attempt]) begin
      length = ROUND_RESET_LENGTHS[attempt];
      first_new = partner.new_frames;
      queue_stripe(SOURCES, 1'b1);
      wait_new_frames(first_new + 6, 20000);
      partner_restarts = partner.restarts;
      reset_pulse("tx", 12);
      waited = 0;
      while (!(partner.restarts > partner_restarts && partner.up) && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      accepted = partner.frames_accepted;
      waited = 0;
      while (partner.frames_accepted == accepted && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      if (partner.frames_accepted == accepted) fail("the partner accepted no frame after the first tx reset's restart");
      if (partner.resyncs_on_line() == 0) fail("no RESYNC of the first handshake was still on the line at the second tx reset");

      // Second tx reset
      round = partner.engine_round;
      resyncs = partner.engine_resyncs;
      partner_restarts = partner.restarts;
      $display("tx reset of %0d cycles with %0d RESYNC beats of the first handshake on the line, engine round %0d",
               length, partner.resyncs_on_line(), round);
      reset_pulse("tx", length);
      status = 32'h0;
      waited = 0;
      while (!status[0] && waited < 8000) begin
        reg_read(REG_STATUS, status);
        waited += 3;
      end
      if (partner.engine_resyncs == resyncs) begin
        fail($sformatf("no RESYNC from the engine after its tx reset of %0d cycles", length));
      end else if (partner.engine_round == round) begin
        fail($sformatf("engine RESYNC after its tx reset of %0d cycles carries round %0d, as before the reset", length, round));
      end
      if (partner.restarts == partner_restarts) begin
        fail($sformatf("engine up after its tx reset of %0d cycles before the partner heard its new round", length));
      end else begin
        earliest = partner.restart_at + LINK_BEAT_NS * LONG_LINE_BEATS;
        if ($realtime < earliest) begin
          fail($sformatf("engine up after its tx reset of %0d cycles %0.1f ns before any RESYNC of the new handshake could reach it",
                         length, earliest - $realtime));
        end
      end
      clear_line_faults_when_up();
      wait_quiet(40000);
    end
  endtask

  // The first data frame after a link restart fails its CRC, and the negative acknowledge must
  // go back at once. Any resend by the timer or after the repeat window comes at least
  // REPLAY_TIMEOUT cycles after the first send, so a full stripe, at most 900 cycles in steady
  // state and sent once more from its first frame, must complete within half of it.
  localparam int FIRST_NAK_TIMEOUT = 4000;
  localparam int FIRST_NAK_STRIPE_CYCLES = FIRST_NAK_TIMEOUT / 2;

  // A negative acknowledge arrives no later than an acknowledge would, about 160 cycles after
  // the START, so a resend later than 600 cycles did not come from it
  localparam int FIRST_NAK_RESEND_CYCLES = 600;

  task automatic first_frame_nak_once(string restart);
    logic [31:0] replays;
    logic [31:0] timeouts;
    logic [31:0] naks;
    int stripe;
    int waited;
    real resend;
    real complete;
    reg_write_value(REG_REPLAY_TIMEOUT, FIRST_NAK_TIMEOUT);
    reg_read(REG_REPLAYS, replays);
    reg_read(REG_TIMEOUTS, timeouts);
    reg_read(REG_NAKS_RECEIVED, naks);

    // Payload fault on the first frame
    faults_expected = 1'b1;
    stripe = stripe_size.size();
    clean_from_stripe = stripe;
    partner.target_starts.delete();
    partner.in_target_key = segment_command.size() * DATA_FRAMES;
    partner.in_target_mode = 0;
    partner.in_corrupt_payload_at = '{partner.engine_starts + 1};
    queue_stripe(SOURCES, 1'b1);

    waited = 0;
    while (cpl_stripe <= stripe && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    wait_quiet(20000);

    // Go-back counts and timing
    reg_exactly(REG_REPLAYS, int'(replays) + 1, $sformatf("REPLAYS after %s", restart));
    reg_exactly(REG_TIMEOUTS, int'(timeouts), $sformatf("TIMEOUTS after %s", restart));
    reg_exactly(REG_NAKS_RECEIVED, int'(naks) + 1, $sformatf("NAKS_RECEIVED after %s", restart));
    if (partner.in_corrupt_payload_at.size() != 0) fail($sformatf("no payload fault after %s", restart));
    if (partner.target_starts.size() != 2) begin
      fail($sformatf("first frame after %s sent %0d times, expected 2", restart, partner.target_starts.size()));
    end else begin
      resend = (partner.target_starts[1] - partner.target_starts[0]) / period_ns;
      $display("first frame after %s sent again %0.1f cycles after its first START", restart, resend);
      if (resend > real'(FIRST_NAK_RESEND_CYCLES)) begin
        fail($sformatf("first frame after %s sent again %0.1f cycles after its first START, expected at most %0d",
                       restart, resend, FIRST_NAK_RESEND_CYCLES));
      end
    end
    if (partner.target_starts.size() > 0 && stripe_done_time[stripe] > 0) begin
      complete = (real'(stripe_done_time[stripe]) - partner.target_starts[0]) / period_ns;
      $display("FIGURE first_nak_cycles %0d", int'(complete + 0.5));
      if (complete > real'(FIRST_NAK_STRIPE_CYCLES)) begin
        fail($sformatf("stripe after %s committed %0.1f cycles after its first frame, expected at most %0d",
                       restart, complete, FIRST_NAK_STRIPE_CYCLES));
      end
    end else begin
      fail($sformatf("no commit time for the stripe after %s", restart));
    end
    partner.in_target_key = -1;
    clean_from_stripe = -1;
  endtask

  // After power-on, then after a core reset of three cycles. Behind another scenario the
  // power-on restart is long past, so a tx reset of three cycles stands in for it.
  task automatic test_first_frame_nak();
    if (partner.engine_starts == 0) begin
      first_frame_nak_once("power-on");
    end else begin
      reset_pulse("tx", 3);
      clear_line_faults_when_up();
      wait_engine_up(3000);
      first_frame_nak_once("a tx reset");
    end

    reset_pulse("core", 3);
    wait (!first_cycle_read);
    clear_line_faults_when_up();
    wait_engine_up(3000);
    first_frame_nak_once("a core reset");
  endtask

  // m_axis at core resets that fall 1 ns after a core edge. Resets of three cycles fall on a
  // partner beat that the sink refuses throughout, on the closing beat and on a frame's tlast
  // beat with the sink ready from the fall on, and just after the sink took a frame's tlast
  // beat. Two resets of 3 ns follow on refused beats, the second across the falling core edge.
  localparam real PORT_FALL_NS = 1.0;
  localparam real PORT_SHORT_NS = 3.0;
  localparam int PORT_RESET_CYCLES = 3;
  localparam int PORT_OFFER_CYCLES = 3000;

  // Waits until m_axis offers a beat, the closing beat if closing is set
  task automatic wait_offer(bit closing);
    int waited;
    waited = 0;
    while (!(m_axis_tvalid && closing_beat() == closing) && waited < PORT_OFFER_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (!(m_axis_tvalid && closing_beat() == closing)) begin
      fail(closing ? "no closing beat offered after the core reset" : "no partner beat offered on m_axis");
    end
  endtask

  // Waits until the sink holds a partner frame's tlast beat
  task automatic wait_held_tlast();
    int waited;
    tready_hold_last = 1'b1;
    waited = 0;
    while (!(m_axis_tvalid && m_axis_tlast && !m_axis_tuser[32] && !m_axis_tready) && waited < PORT_OFFER_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (!(m_axis_tvalid && m_axis_tlast && !m_axis_tuser[32])) fail("no tlast beat of a partner frame held on m_axis");
    wait_cycles(4);
  endtask

  task automatic test_core_reset_port();
    real long_ns;
    int delivered;
    int waited;
    long_ns = PORT_RESET_CYCLES * period_ns;
    partner.frames_wanted = partner_frame.size() + 40;

    // Partner beat refused
    tready_force_low = 1'b1;
    wait_offer(1'b0);
    core_reset_timed(PORT_FALL_NS, long_ns, 1'b0);
    if (!fall_offered) fail("no m_axis beat on offer as the core reset fell");

    // Closing beat refused, then tready high from the fall
    wait_offer(1'b1);
    wait_cycles(4);
    core_reset_timed(PORT_FALL_NS, long_ns, 1'b1);
    if (!fall_offered) fail("no closing beat on offer as the core reset fell");
    clear_line_faults_when_up();

    // tlast beat refused, then tready high from the fall
    wait_held_tlast();
    delivered = partner_frames_delivered;
    core_reset_timed(PORT_FALL_NS, long_ns, 1'b1);
    if (!fall_offered_tlast) fail("no tlast beat of a partner frame on offer as the core reset fell");
    if (partner_frames_delivered != delivered) fail("a frame whose tlast beat was on offer at a core reset counted as delivered");
    clear_line_faults_when_up();
    waited = 0;
    while (partner_frames_delivered == delivered && waited < PORT_OFFER_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (partner_frames_delivered == delivered) fail("a frame whose tlast beat was on offer at a core reset was not delivered after it");

    // tlast beat taken at the edge before the fall
    wait_held_tlast();
    delivered = partner_frames_delivered;
    @(posedge core_clk);
    tready_hold_last = 1'b0;
    core_reset_timed(PORT_FALL_NS, long_ns, 1'b0);
    if (partner_frames_delivered != delivered + 1) fail("no frame's tlast beat was taken at the edge before the core reset");
    clear_line_faults_when_up();

    // Resets of 3 ns with a partner beat and then the closing beat refused
    tready_force_low = 1'b1;
    wait_offer(1'b0);
    core_reset_timed(PORT_FALL_NS, PORT_SHORT_NS, 1'b0);
    if (!fall_offered) fail("no m_axis beat on offer as the 3 ns core reset fell");
    wait_offer(1'b1);
    wait_cycles(4);
    core_reset_timed(PORT_SHORT_NS, PORT_SHORT_NS, 1'b0);
    if (!fall_offered) fail("no closing beat on offer as the 3 ns core reset across the falling edge fell");
    wait_offer(1'b1);
    wait_cycles(20);
    tready_force_low = 1'b0;
    clear_line_faults_when_up();
    wait_quiet(40000);
  endtask

  // Scenarios of a run, separated by commas, run one after another on one bring-up
  string scenarios[$];

  function automatic void split_scenarios(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        scenarios.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic real scenario_watchdog_us(string name);
    case (name)
      "workload": return 150.0;
      "idle": return 150.0;
      "bad_start": return 1000.0;
      "tx_reset_round": return 600.0;
      "both_ends_restart": return 1500.0;
      default: return 250.0;
    endcase
  endfunction

  // Controls and registers back to their starting values before the next scenario
  task automatic scenario_settle();
    faults_expected = 1'b0;
    clean_from_stripe = -1;
    tready_mode = 0;
    tready_force_low = 1'b0;
    tready_hold_last = 1'b0;
    cpl_mode = 0;
    partner.controls_reset();
    reg_write_value(REG_CONTROL, 32'h1);
    reg_write_value(REG_REPLAY_TIMEOUT, 32'd1024);
    reg_write_value(REG_WINDOW, 32'd32);
    reg_write_value(REG_PAUSE_MARK, 32'd10);
    wait_link_up(5000);
    wait_cycles(300);
  endtask

  task automatic run_scenario(string name);
    if (scenarios.size() > 1) begin
      $display("scenario %s from %0.1f ns", name, $realtime);
    end
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "rmw": test_rmw();
      "core_reset": test_core_reset();
      "tx_reset": test_domain_reset("tx");
      "rx_reset": test_domain_reset("rx");
      "bad_start": test_bad_start();
      "bad_nak": test_bad_nak();
      "delta_nak": test_delta_nak();
      "partner_stream": test_partner_stream();
      "tready_bursts": test_tready_bursts();
      "flow_control": test_flow_control();
      "partner_power_on": test_partner_power_on();
      "partner_pause": test_partner_pause();
      "host_stall": test_host_stall();
      "timer_off": test_timer_off();
      "no_round": test_no_round();
      "reset_access": test_reset_access();
      "idle_wake": test_idle_wake();
      "short_core_reset": test_short_core_reset();
      "closing_beat_rx_reset": test_closing_beat_rx_reset();
      "counts_link_reset": test_counts_link_reset();
      "restarts_each_reset": test_restarts_each_reset();
      "short_replay_timeout": test_short_replay_timeout();
      "tx_reset_round": test_tx_reset_round();
      "first_frame_nak": test_first_frame_nak();
      "core_reset_port": test_core_reset_port();
      "both_ends_restart": test_both_ends_restart();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    self_test();
    if ($test$plusargs("test=")) begin
      void'($value$plusargs("test=%s", test_name));
    end
    split_scenarios(test_name);
    watchdog_us = 0.0;
    foreach (scenarios[i]) begin
      watchdog_us += scenario_watchdog_us(scenarios[i]);
    end
    tag_next = $urandom_range(16'h7000, 0);
    $display("test %s, core period %0.3f ns, SOURCES %0d", test_name, period_ns, SOURCES);
    bring_up();
    foreach (scenarios[i]) begin
      if (i > 0) begin
        scenario_settle();
      end
      run_scenario(scenarios[i]);
    end
    finish_run();
  end

endmodule
