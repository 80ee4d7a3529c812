// Mirror engine top: ingest, scheduler, tracker, registers, four parity lanes and the link
module mirror_engine
  import mirror_engine_pkg::*;
(
  // Clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      tx_rst_n,
  input  logic                      rx_rst_n,

  // Test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // Host ingest
  input  logic [BEAT_BITS-1:0]      s_axis_tdata,
  input  logic [COMMAND_BITS-1:0]   s_axis_tuser,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tlast,
  output logic                      s_axis_tready,

  // Partner mirror writes
  output logic [BEAT_BITS-1:0]      m_axis_tdata,
  output logic [M_TUSER_BITS-1:0]   m_axis_tuser,
  output logic                      m_axis_tvalid,
  output logic                      m_axis_tlast,
  input  logic                      m_axis_tready,

  // Completions
  output logic                      cpl_valid,
  output logic [TAG_BITS-1:0]       cpl_tag,
  output logic                      cpl_status,
  input  logic                      cpl_ready,

  // Register port
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Serial link, straight to the PHY
  output logic [PHY_LANES-1:0]      phy_txp,
  output logic [PHY_LANES-1:0]      phy_txn,
  input  logic [PHY_LANES-1:0]      phy_rxp,
  input  logic [PHY_LANES-1:0]      phy_rxn,
  input  logic                      phy_refclk
);

  // PHY
  logic [PHY_BITS-1:0] phy_tx_data;
  logic [PHY_BITS-1:0] phy_rx_data;
  logic                phy_tx_clk;
  logic                phy_rx_clk;

  mirror_link_phy u_phy (
    .tx_data (phy_tx_data),
    .tx_clk  (phy_tx_clk),
    .rx_data (phy_rx_data),
    .rx_clk  (phy_rx_clk),
    .refclk  (phy_refclk),
    .txp     (phy_txp),
    .txn     (phy_txn),
    .rxp     (phy_rxp),
    .rxn     (phy_rxn)
  );

  // Link clocks, core_clk in test mode so that scan shifts every flop on one clock
  logic tx_clk;
  logic rx_clk;

  clock_mux u_tx_clock_mux (
    .clk0    (phy_tx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (tx_clk)
  );

  clock_mux u_rx_clock_mux (
    .clk0    (phy_rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rx_clk)
  );

  // Reset synchronizers, one per domain
  logic core_reset_n;
  logic tx_reset_n;
  logic rx_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  // Core logic reset
  // Each lane releases core_reset_n through a synchronizer of its own, so the rest of
  // the core domain takes it through one of the same depth. Both release at the same
  // edge, and a request issued in the first cycle after the release finds the lanes
  // out of reset.
  logic core_aligned_reset_n;

  reset_sync u_core_reset_aligned (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_aligned_reset_n)
  );

  // Link domain resets as seen in the core domain
  // They follow the link domains' own resets through core flops, so s_axis and cpl_
  // close at a core edge and stay closed until the other domain is out of reset. Each
  // also holds through a core reset and releases with the core logic.
  logic tx_running_n;
  logic rx_running_n;
  logic tx_in_reset;
  logic rx_in_reset;
  logic hold;

  reset_cross u_tx_reset_seen (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .far_rst_n (tx_reset_n),
    .test_mode (test_mode),
    .rst_n_out (tx_running_n)
  );

  reset_cross u_rx_reset_seen (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .far_rst_n (rx_reset_n),
    .test_mode (test_mode),
    .rst_n_out (rx_running_n)
  );

  assign tx_in_reset = !tx_running_n;
  assign rx_in_reset = !rx_running_n;
  assign hold = tx_in_reset || rx_in_reset;

  // Link state in the core domain
  logic                         link_up;
  logic                         resume_valid;
  logic [SEQ_BITS-1:0]          resume_seq;
  logic                         ack_valid;
  logic [SEQ_BITS-1:0]          ack_seq;
  logic                         nak_valid;
  logic [SEQ_BITS-1:0]          nak_seq;
  logic                         commit_valid;
  logic [SEQ_BITS-1:0]          commit_seq;
  logic [7:0]                   credit;
  logic                         transmit_stalled;
  logic                         core_quiet;

  // Ingest to the lanes, the scheduler and the data FIFO
  logic [SOURCES-1:0]           free_any;
  logic [SOURCES*SLOT_BITS-1:0] free_slot;
  logic                         tracker_ready;
  logic                         segment_start;
  logic [BANK_BITS-1:0]         segment_bank;
  logic [SLOT_BITS-1:0]         segment_slot;
  logic [TAG_BITS-1:0]          segment_tag;
  logic [7:0]                   segment_q;
  logic [7:0]                   segment_r;
  logic [2:0]                   segment_source;
  logic                         segment_parity_only;
  logic                         segment_last;
  logic                         segment_live;
  logic                         segment_written;
  logic [BANK_BITS-1:0]         segment_written_bank;
  logic                         segment_error;
  logic                         lane_read_next;
  logic                         write_pending;
  logic                         write_valid;
  logic [BANK_BITS-1:0]         write_bank;
  logic [ADDR_BITS-1:0]         write_addr;
  logic [BEAT_BITS-1:0]         write_beat;
  logic                         data_valid;
  logic                         data_ready;

  ingest u_ingest (
    .core_clk            (core_clk),
    .rst_n               (core_aligned_reset_n),
    .scan_en             (scan_en),
    .hold                (hold),
    .link_up             (link_up),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .free_any            (free_any),
    .free_slot           (free_slot),
    .tracker_ready       (tracker_ready),
    .segment_start       (segment_start),
    .segment_bank        (segment_bank),
    .segment_slot        (segment_slot),
    .segment_tag         (segment_tag),
    .segment_q           (segment_q),
    .segment_r           (segment_r),
    .segment_source      (segment_source),
    .segment_parity_only (segment_parity_only),
    .segment_last        (segment_last),
    .segment_live        (segment_live),
    .segment_written      (segment_written),
    .segment_written_bank (segment_written_bank),
    .segment_error       (segment_error),
    .lane_read_next      (lane_read_next),
    .write_pending       (write_pending),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_beat          (write_beat),
    .data_valid          (data_valid),
    .data_ready          (data_ready)
  );

  // Completion tracker
  logic [4:0]          tracker_index;
  logic [4:0]          tag_index;
  logic [TAG_BITS-1:0] tag;
  logic                release_valid;
  logic                release_status;
  logic [5:0]          tracker_used;

  completion_tracker u_completion_tracker (
    .core_clk       (core_clk),
    .rst_n          (core_aligned_reset_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .push           (segment_start),
    .push_tag       (segment_tag),
    .push_last      (segment_last),
    .ready          (tracker_ready),
    .write_index    (tracker_index),
    .read_index     (tag_index),
    .read_tag       (tag),
    .release_valid  (release_valid),
    .release_status (release_status),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_status     (cpl_status),
    .cpl_ready      (cpl_ready),
    .used           (tracker_used)
  );

  // Scheduler
  logic                         read;
  logic                         read_pass;
  logic                         read_set;
  logic [BANK_BITS-1:0]         read_bank;
  logic [SOURCES*SLOT_BITS-1:0] read_slots;
  logic [WORD_BITS-1:0]         read_word;
  logic                         coef_load;
  logic                         coef_set;
  logic [BANK_BITS-1:0]         coef_source;
  logic                         coef_used;
  logic [7:0]                   coef_q;
  logic [7:0]                   coef_r;
  logic [LANES-1:0]             response_valid;
  logic [BEAT_BITS-1:0]         response_beat;
  logic [5:0]                   lane_free;
  logic                         desc_valid;
  logic                         desc_ready;
  logic [SEQ_BITS-1:0]          desc_seq;
  logic                         desc_kind;
  logic                         desc_from_lanes;
  logic [5:0]                   desc_beats;
  logic [TAG_BITS-1:0]          desc_tag;
  logic [7:0]                   desc_stripe;
  logic [3:0]                   desc_index;
  logic [2:0]                   desc_source;
  logic                         replay_event;
  logic                         timeout_event;
  logic [15:0]                  replay_timeout;

  scheduler u_scheduler (
    .core_clk            (core_clk),
    .rst_n               (core_aligned_reset_n),
    .scan_en             (scan_en),
    .replay_timeout      (replay_timeout),
    .segment_start       (segment_start),
    .segment_bank        (segment_bank),
    .segment_slot        (segment_slot),
    .segment_q           (segment_q),
    .segment_r           (segment_r),
    .segment_source      (segment_source),
    .segment_parity_only (segment_parity_only),
    .segment_last        (segment_last),
    .segment_live        (segment_live),
    .segment_written      (segment_written),
    .segment_written_bank (segment_written_bank),
    .free_any            (free_any),
    .free_slot           (free_slot),
    .lane_read_next      (lane_read_next),
    .ingest_pushing      (data_valid),
    .write_pending       (write_pending),
    .tracker_index       (tracker_index),
    .tag_index           (tag_index),
    .tag                 (tag),
    .release_valid       (release_valid),
    .release_status      (release_status),
    .read                (read),
    .read_pass           (read_pass),
    .read_set            (read_set),
    .read_bank           (read_bank),
    .read_slots          (read_slots),
    .read_word           (read_word),
    .coef_load           (coef_load),
    .coef_set            (coef_set),
    .coef_source         (coef_source),
    .coef_used           (coef_used),
    .coef_q              (coef_q),
    .coef_r              (coef_r),
    .lane_push           (response_valid[0]),
    .link_up             (link_up),
    .resume_valid        (resume_valid),
    .resume_seq          (resume_seq),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .nak_valid           (nak_valid),
    .nak_seq             (nak_seq),
    .commit_valid        (commit_valid),
    .commit_seq          (commit_seq),
    .credit              (credit),
    .transmit_stalled    (transmit_stalled),
    .lane_free           (lane_free),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_seq            (desc_seq),
    .desc_kind           (desc_kind),
    .desc_from_lanes     (desc_from_lanes),
    .desc_beats          (desc_beats),
    .desc_tag            (desc_tag),
    .desc_stripe         (desc_stripe),
    .desc_index          (desc_index),
    .desc_source         (desc_source),
    .core_quiet          (core_quiet),
    .replay_event        (replay_event),
    .timeout_event       (timeout_event)
  );

  // Parity lanes, each with its own 64-bit slice of the beat
  logic [LANES*SLICE_BITS-1:0] lane_data;

  parity_lane u_lane_nw (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .req_write       (write_valid),
    .req_write_bank  (write_bank),
    .req_write_addr  (write_addr),
    .req_write_data  (write_beat[0*SLICE_BITS+:SLICE_BITS]),
    .req_read        (read),
    .req_read_pass   (read_pass),
    .req_read_set    (read_set),
    .req_read_bank   (read_bank),
    .req_read_slots  (read_slots),
    .req_read_word   (read_word),
    .req_coef_load   (coef_load),
    .req_coef_set    (coef_set),
    .req_coef_source (coef_source),
    .req_coef_used   (coef_used),
    .req_coef_q      (coef_q),
    .req_coef_r      (coef_r),
    .rsp_valid       (response_valid[0]),
    .rsp_data        (lane_data[0*SLICE_BITS+:SLICE_BITS])
  );

  parity_lane u_lane_ne (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .req_write       (write_valid),
    .req_write_bank  (write_bank),
    .req_write_addr  (write_addr),
    .req_write_data  (write_beat[1*SLICE_BITS+:SLICE_BITS]),
    .req_read        (read),
    .req_read_pass   (read_pass),
    .req_read_set    (read_set),
    .req_read_bank   (read_bank),
    .req_read_slots  (read_slots),
    .req_read_word   (read_word),
    .req_coef_load   (coef_load),
    .req_coef_set    (coef_set),
    .req_coef_source (coef_source),
    .req_coef_used   (coef_used),
    .req_coef_q      (coef_q),
    .req_coef_r      (coef_r),
    .rsp_valid       (response_valid[1]),
    .rsp_data        (lane_data[1*SLICE_BITS+:SLICE_BITS])
  );

  parity_lane u_lane_sw (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .req_write       (write_valid),
    .req_write_bank  (write_bank),
    .req_write_addr  (write_addr),
    .req_write_data  (write_beat[2*SLICE_BITS+:SLICE_BITS]),
    .req_read        (read),
    .req_read_pass   (read_pass),
    .req_read_set    (read_set),
    .req_read_bank   (read_bank),
    .req_read_slots  (read_slots),
    .req_read_word   (read_word),
    .req_coef_load   (coef_load),
    .req_coef_set    (coef_set),
    .req_coef_source (coef_source),
    .req_coef_used   (coef_used),
    .req_coef_q      (coef_q),
    .req_coef_r      (coef_r),
    .rsp_valid       (response_valid[2]),
    .rsp_data        (lane_data[2*SLICE_BITS+:SLICE_BITS])
  );

  parity_lane u_lane_se (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .req_write       (write_valid),
    .req_write_bank  (write_bank),
    .req_write_addr  (write_addr),
    .req_write_data  (write_beat[3*SLICE_BITS+:SLICE_BITS]),
    .req_read        (read),
    .req_read_pass   (read_pass),
    .req_read_set    (read_set),
    .req_read_bank   (read_bank),
    .req_read_slots  (read_slots),
    .req_read_word   (read_word),
    .req_coef_load   (coef_load),
    .req_coef_set    (coef_set),
    .req_coef_source (coef_source),
    .req_coef_used   (coef_used),
    .req_coef_q      (coef_q),
    .req_coef_r      (coef_r),
    .rsp_valid       (response_valid[3]),
    .rsp_data        (lane_data[3*SLICE_BITS+:SLICE_BITS])
  );

  // The lanes answer on the same edge, so lane 0 marks the beat for all four.
  // The responses go to the lane FIFO without another register to keep the
  // read-to-FIFO latency at 8 cycles.
  assign response_beat = lane_data;

  // Read-to-FIFO latency check
  // A read in the request register comes back from all four lanes five cycles later,
  // and a pass also six and seven cycles later, so the lane FIFO is written at edges 6
  // to 8. Only the assertion reads the history, so synthesis removes it.
  logic [4:0] read_history;
  logic [6:0] pass_history;
  logic       response_due;

  assign response_due = read_history[4] || pass_history[5] || pass_history[6];

  always_ff @(posedge core_clk or negedge core_aligned_reset_n) begin
    if (!core_aligned_reset_n) begin
      read_history <= '0;
      pass_history <= '0;
    end else begin
      read_history <= {read_history[3:0], read};
      pass_history <= {pass_history[5:0], read && read_pass};
      // The port term keeps the check quiet in simulations that start from random
      // flop values, where the synchronized reset only falls at the first clock edge.
      assert (!core_rst_n || (response_valid == {LANES{response_due}}));
    end
  end

  // The top's own chains are inserted by the flow
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // Registers
  logic       link_enable;
  logic [5:0] window;
  logic [4:0] pause_mark;
  logic       crc_error;
  logic       nak_sent;
  logic       nak_received;
  logic       control_crc_error;
  logic       rx_overflow;
  logic       restart;

  register_block u_register_block (
    .core_clk          (core_clk),
    .rst_n             (core_aligned_reset_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .link_enable       (link_enable),
    .replay_timeout    (replay_timeout),
    .window            (window),
    .pause_mark        (pause_mark),
    .link_up           (link_up),
    .tx_in_reset       (tx_in_reset),
    .rx_in_reset       (rx_in_reset),
    .tracker_used      (tracker_used),
    .crc_error         (crc_error),
    .nak_sent          (nak_sent),
    .nak_received      (nak_received),
    .replay            (replay_event),
    .timeout           (timeout_event),
    .control_crc_error (control_crc_error),
    .rx_overflow       (rx_overflow),
    .restart           (restart),
    .segment_error     (segment_error)
  );

  // Link
  mirror_link u_link (
    .core_clk          (core_clk),
    .core_rst_n        (core_aligned_reset_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_reset_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .data_valid        (data_valid),
    .data_beat         (write_beat),
    .data_ready        (data_ready),
    .lane_valid        (response_valid[0]),
    .lane_beat         (response_beat),
    .lane_free         (lane_free),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_seq          (desc_seq),
    .desc_kind         (desc_kind),
    .desc_from_lanes   (desc_from_lanes),
    .desc_beats        (desc_beats),
    .desc_tag          (desc_tag),
    .desc_stripe       (desc_stripe),
    .desc_index        (desc_index),
    .desc_source       (desc_source),
    .link_up           (link_up),
    .resume_valid      (resume_valid),
    .resume_seq        (resume_seq),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .nak_valid         (nak_valid),
    .nak_seq           (nak_seq),
    .commit_valid      (commit_valid),
    .commit_seq        (commit_seq),
    .credit            (credit),
    .transmit_stalled  (transmit_stalled),
    .core_quiet        (core_quiet),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .link_enable       (link_enable),
    .window            (window),
    .pause_mark        (pause_mark),
    .crc_error         (crc_error),
    .nak_sent          (nak_sent),
    .nak_received      (nak_received),
    .control_crc_error (control_crc_error),
    .rx_overflow       (rx_overflow),
    .restart           (restart),
    .phy_tx_data       (phy_tx_data),
    .phy_rx_data       (phy_rx_data)
  );

endmodule
