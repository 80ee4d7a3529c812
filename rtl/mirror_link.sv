// Link side of the top, seen from the core: the transmit and receive units in their own
// clocks, the FIFOs and value crossings between the three domains, and the m_axis stage.
// Each domain's reset clears every crossing it touches on both sides. link_tx restarts the
// link whenever a crossing towards the core or the receiver goes inactive.
module mirror_link
  import mirror_engine_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     tx_clk,
  input  logic                     tx_rst_n,
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,

  // Data FIFO push
  input  logic                     data_valid,
  input  logic [BEAT_BITS-1:0]     data_beat,
  output logic                     data_ready,

  // Lane FIFO push
  input  logic                     lane_valid,
  input  logic [BEAT_BITS-1:0]     lane_beat,
  output logic [5:0]               lane_free,

  // Frame descriptor push
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [SEQ_BITS-1:0]      desc_seq,
  input  logic                     desc_kind,
  input  logic                     desc_from_lanes,
  input  logic [5:0]               desc_beats,
  input  logic [TAG_BITS-1:0]      desc_tag,
  input  logic [7:0]               desc_stripe,
  input  logic [3:0]               desc_index,
  input  logic [2:0]               desc_source,

  // Link state for the scheduler
  output logic                     link_up,
  output logic                     resume_valid,
  output logic [SEQ_BITS-1:0]      resume_seq,
  output logic                     ack_valid,
  output logic [SEQ_BITS-1:0]      ack_seq,
  output logic                     nak_valid,
  output logic [SEQ_BITS-1:0]      nak_seq,
  output logic                     commit_valid,
  output logic [SEQ_BITS-1:0]      commit_seq,
  output logic [7:0]               credit,
  output logic                     transmit_stalled,
  input  logic                     core_quiet,

  // Partner mirror writes
  output logic [BEAT_BITS-1:0]     m_axis_tdata,
  output logic [M_TUSER_BITS-1:0]  m_axis_tuser,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  // Configuration
  input  logic                     link_enable,
  input  logic [5:0]               window,
  input  logic [4:0]               pause_mark,

  // Event pulses for the counters
  output logic                     crc_error,
  output logic                     control_crc_error,
  output logic                     rx_overflow,
  output logic                     nak_sent,
  output logic                     nak_received,
  output logic                     restart,

  // PHY
  output logic [PHY_BITS-1:0]      phy_tx_data,
  input  logic [PHY_BITS-1:0]      phy_rx_data
);

  localparam int DESC_BITS = SEQ_BITS + 1 + 1 + 6 + TAG_BITS + 8 + 4 + 3;
  localparam int RX_ENTRY_BITS = 3 + SEQ_BITS + 4 + 32 + BEAT_BITS;

  // Commit retention resets, asserted only while core and tx are both in reset
  // Each side samples its own reset and a synchronized view from the other side through
  // two flops, because an OR of the two domains' resets glitches low when one releases as
  // the other asserts. In test mode the domain's own reset drives them, as the port would.
  logic       core_sees_tx_rst_n;
  logic       core_both_in_reset;
  logic [2:0] core_both_history;
  logic       core_commit_keep;
  logic       commit_core_rst_n;

  reset_sync u_commit_core_sees_tx (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sees_tx_rst_n)
  );

  sync_bit u_commit_core_both (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~core_rst_n & ~core_sees_tx_rst_n),
    .q     (core_both_in_reset)
  );

  // The view of tx stays in reset for up to three core cycles after tx leaves it, so the
  // core clears only after four cycles of both in a row and never on that tail.
  always_ff @(posedge core_clk) begin
    core_both_history <= {core_both_history[1:0], core_both_in_reset};
    core_commit_keep <= ~(core_both_in_reset & (&core_both_history));
  end

  assign commit_core_rst_n = test_mode ? core_rst_n : core_commit_keep;

  // The tx copy is cleared only with the core register
  logic tx_sees_core_keep;
  logic tx_commit_keep;
  logic commit_tx_rst_n;

  reset_sync u_commit_tx_sees_core (
    .clk       (tx_clk),
    .rst_n_in  (commit_core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_sees_core_keep)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_commit_tx_keep (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (tx_rst_n | tx_sees_core_keep),
    .q     (tx_commit_keep)
  );

  assign commit_tx_rst_n = test_mode ? tx_rst_n : tx_commit_keep;

  // Edge resets
  // The commit registers and the restart epoch are kept across a reset of their domain
  // alone, but load from logic that this reset clears. That logic takes the reset at an
  // edge of its clock, so that their inputs never change inside the setup window as it
  // asserts: the whole tx domain, and in the core domain the receive path to m_axis and
  // the tx-to-core crossing's destination, which gives the port its epoch. The crossings'
  // far sides still take the domain's reset as it comes. m_axis is the exception: its valid
  // and transfer take the core reset at once through core_live, and the port carries the
  // transfer of a tlast beat to the commit through flops that give it time to settle.
  logic core_edge_rst_n;
  logic core_live;
  logic tx_edge_rst_n;

  reset_edge u_core_edge_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_edge_rst_n),
    .live      (core_live)
  );

  reset_edge u_tx_edge_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_edge_rst_n),
    .live      ()
  );

  // Core to tx: descriptors
  logic                 desc_full;
  logic                 desc_wr_active;
  logic                 desc_rd_active;
  logic                 desc_empty;
  logic                 desc_pop;
  logic [DESC_BITS-1:0] desc_out;
  logic [SEQ_BITS-1:0]  tx_desc_seq;
  logic                 tx_desc_kind;
  logic                 tx_desc_from_lanes;
  logic [5:0]           tx_desc_beats;
  logic [TAG_BITS-1:0]  tx_desc_tag;
  logic [7:0]           tx_desc_stripe;
  logic [3:0]           tx_desc_index;
  logic [2:0]           tx_desc_source;

  async_fifo #(
    .WIDTH      (DESC_BITS),
    .DEPTH_BITS (2),
    .RD_AT_EDGE (1'b1)
  ) u_desc_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (desc_valid),
    .push_data ({desc_seq, desc_kind, desc_from_lanes, desc_beats, desc_tag, desc_stripe, desc_index, desc_source}),
    .wr_active (desc_wr_active),
    .full      (desc_full),
    .wr_level  (),
    .pop       (desc_pop),
    .pop_data  (desc_out),
    .rd_active (desc_rd_active),
    .empty     (desc_empty),
    .rd_level  ()
  );

  assign desc_ready = desc_wr_active & ~desc_full;
  assign {tx_desc_seq, tx_desc_kind, tx_desc_from_lanes, tx_desc_beats, tx_desc_tag, tx_desc_stripe, tx_desc_index, tx_desc_source} = desc_out;

  // Core to tx: ingest data
  logic                 data_full;
  logic                 data_wr_active;
  logic                 data_rd_active;
  logic                 data_empty;
  logic                 data_pop;
  logic [BEAT_BITS-1:0] tx_data_beat;

  logic [4:0]           data_rd_level;

  async_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH_BITS (4),
    .RD_AT_EDGE (1'b1)
  ) u_data_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (data_valid),
    .push_data (data_beat),
    .wr_active (data_wr_active),
    .full      (data_full),
    .wr_level  (),
    .pop       (data_pop),
    .pop_data  (tx_data_beat),
    .rd_active (data_rd_active),
    .empty     (data_empty),
    .rd_level  (data_rd_level)
  );

  assign data_ready = data_wr_active & ~data_full;

  // Core to tx: lane responses, no backpressure because the scheduler reserves entries
  // The loop from a pass read to the free entry coming back is about 16 core cycles,
  // so 16 entries would only just match one beat a cycle and the bucket's bursts drain
  // them. We take 32.
  localparam int LANE_FIFO_BITS = 5;
  localparam int LANE_FIFO_DEPTH = 1 << LANE_FIFO_BITS;

  logic                 lane_wr_active;
  logic                 lane_rd_active;
  logic [LANE_FIFO_BITS:0] lane_level;
  logic                 lane_empty;
  logic                 lane_pop;
  logic [BEAT_BITS-1:0] tx_lane_beat;
  logic [LANE_FIFO_BITS:0] lane_rd_level;

  async_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH_BITS (LANE_FIFO_BITS),
    .RD_AT_EDGE (1'b1)
  ) u_lane_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (lane_valid),
    .push_data (lane_beat),
    .wr_active (lane_wr_active),
    .full      (),
    .wr_level  (lane_level),
    .pop       (lane_pop),
    .pop_data  (tx_lane_beat),
    .rd_active (lane_rd_active),
    .empty     (lane_empty),
    .rd_level  (lane_rd_level)
  );

  assign lane_free = lane_wr_active ? (6'(LANE_FIFO_DEPTH) - 6'(lane_level)) : 6'd0;

  // Core and tx link state
  logic                core_quiet_down;
  logic                port_settled;
  logic [3:0]          core_epoch;
  logic [SEQ_BITS-1:0] delivered_seq;
  logic                core_to_tx_dst_active;
  logic                core_to_tx_update;
  logic                tx_core_enable;
  logic [SEQ_BITS-1:0] tx_core_commit;
  logic [7:0]          tx_core_window;
  logic                tx_core_quiet;
  logic [3:0]          tx_core_epoch;

  value_cross #(
    .WIDTH       (22),
    .DST_AT_EDGE (1'b1)
  ) u_core_to_tx (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .dst_clk    (tx_clk),
    .dst_rst_n  (tx_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  ({link_enable, delivered_seq, {2'b00, window}, core_quiet_down, core_epoch}),
    .src_active (),
    .dst_value  ({tx_core_enable, tx_core_commit, tx_core_window, tx_core_quiet, tx_core_epoch}),
    .dst_update (core_to_tx_update),
    .dst_active (core_to_tx_dst_active)
  );

  logic                tx_link_up;
  logic [3:0]          tx_epoch;
  logic [SEQ_BITS-1:0] tx_resume_seq;
  logic [2:0]          tx_restart_count;
  logic                tx_data_wait;
  logic                tx_stalled;
  logic                tx_to_core_src_active;
  logic                tx_to_core_dst_active;
  logic                tx_to_core_update;
  logic                core_link_up;
  logic [SEQ_BITS-1:0] core_resume_seq;
  logic [2:0]          core_restart_count;

  value_cross #(
    .WIDTH       (17),
    .SRC_AT_EDGE (1'b1),
    .DST_AT_EDGE (1'b1)
  ) u_tx_to_core (
    .src_clk    (tx_clk),
    .src_rst_n  (tx_rst_n),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  ({tx_link_up, tx_epoch, tx_resume_seq, tx_restart_count, tx_stalled}),
    .src_active (tx_to_core_src_active),
    .dst_value  ({core_link_up, core_epoch, core_resume_seq, core_restart_count, transmit_stalled}),
    .dst_update (tx_to_core_update),
    .dst_active (tx_to_core_dst_active)
  );

  // Tx and rx link state
  logic                rx_enable;
  logic [SEQ_BITS-1:0] rx_enable_expected;
  logic                tx_to_rx_src_active;
  logic                rx_link_enable;
  logic [SEQ_BITS-1:0] rx_link_expected;
  logic [3:0]          rx_link_epoch;

  value_cross #(
    .WIDTH       (13),
    .SRC_AT_EDGE (1'b1)
  ) u_tx_to_rx (
    .src_clk    (tx_clk),
    .src_rst_n  (tx_rst_n),
    .dst_clk    (rx_clk),
    .dst_rst_n  (rx_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  ({rx_enable, rx_enable_expected, tx_epoch}),
    .src_active (tx_to_rx_src_active),
    .dst_value  ({rx_link_enable, rx_link_expected, rx_link_epoch}),
    .dst_update (),
    .dst_active ()
  );

  logic                rx_ack_valid;
  logic [SEQ_BITS-1:0] rx_ack_seq;
  logic                rx_nak_valid;
  logic [SEQ_BITS-1:0] rx_nak_seq;
  logic                rx_pause;
  logic                rx_partner_pause;
  logic [3:0]          rx_resync_count;
  logic [SEQ_BITS-1:0] rx_resync_expected;
  logic                rx_resync_heard;
  logic [SEQ_BITS-1:0] rx_resync_echo;
  logic [1:0]          rx_resync_round;
  logic [1:0]          rx_resync_echo_round;
  logic                rx_resync_up;
  logic                rx_to_tx_dst_active;
  logic                rx_to_tx_update;
  logic                tx_rx_ack_valid;
  logic [SEQ_BITS-1:0] tx_rx_ack_seq;
  logic                tx_rx_nak_valid;
  logic [SEQ_BITS-1:0] tx_rx_nak_seq;
  logic                tx_rx_pause;
  logic                tx_partner_pause;
  logic [3:0]          tx_resync_count;
  logic [SEQ_BITS-1:0] tx_resync_expected;
  logic                tx_resync_heard;
  logic [SEQ_BITS-1:0] tx_resync_echo;
  logic [1:0]          tx_resync_round;
  logic [1:0]          tx_resync_echo_round;
  logic                tx_resync_up;

  value_cross #(
    .WIDTH       (46),
    .DST_AT_EDGE (1'b1)
  ) u_rx_to_tx (
    .src_clk    (rx_clk),
    .src_rst_n  (rx_rst_n),
    .dst_clk    (tx_clk),
    .dst_rst_n  (tx_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  ({rx_ack_valid, rx_ack_seq, rx_nak_valid, rx_nak_seq, rx_pause, rx_partner_pause,
                  rx_resync_count, rx_resync_expected, rx_resync_heard, rx_resync_echo,
                  rx_resync_round, rx_resync_echo_round, rx_resync_up}),
    .src_active (),
    .dst_value  ({tx_rx_ack_valid, tx_rx_ack_seq, tx_rx_nak_valid, tx_rx_nak_seq, tx_rx_pause, tx_partner_pause,
                  tx_resync_count, tx_resync_expected, tx_resync_heard, tx_resync_echo,
                  tx_resync_round, tx_resync_echo_round, tx_resync_up}),
    .dst_update (rx_to_tx_update),
    .dst_active (rx_to_tx_dst_active)
  );

  // Transmit unit
  logic tx_core_active;
  logic tx_rx_active;

  // Clearing link_enable holds the link down like a core reset
  assign tx_core_active = desc_rd_active & data_rd_active & lane_rd_active & core_to_tx_dst_active & tx_to_core_src_active
                        & tx_core_enable;
  assign tx_rx_active = rx_to_tx_dst_active & tx_to_rx_src_active;

  // The transmitter makes no progress while the partner pauses it or the host holds it up
  assign tx_stalled = tx_partner_pause | tx_data_wait;

  link_tx u_link_tx (
    .tx_clk            (tx_clk),
    .rst_n             (tx_edge_rst_n),
    .commit_rst_n      (commit_tx_rst_n),
    .scan_en           (scan_en),
    .desc_empty        (desc_empty),
    .desc_seq          (tx_desc_seq),
    .desc_kind         (tx_desc_kind),
    .desc_from_lanes   (tx_desc_from_lanes),
    .desc_beats        (tx_desc_beats),
    .desc_tag          (tx_desc_tag),
    .desc_stripe       (tx_desc_stripe),
    .desc_index        (tx_desc_index),
    .desc_source       (tx_desc_source),
    .desc_pop          (desc_pop),
    .data_empty        (data_empty),
    .data_level        ({1'b0, data_rd_level}),
    .data_beat         (tx_data_beat),
    .data_pop          (data_pop),
    .lane_empty        (lane_empty),
    .lane_level        (lane_rd_level),
    .lane_beat         (tx_lane_beat),
    .lane_pop          (lane_pop),
    .core_active       (tx_core_active),
    .core_update       (core_to_tx_update),
    .core_commit       (tx_core_commit),
    .core_window       (tx_core_window),
    .core_quiet        (tx_core_quiet),
    .core_epoch        (tx_core_epoch),
    .rx_active         (tx_rx_active),
    .rx_update         (rx_to_tx_update),
    .rx_ack_valid      (tx_rx_ack_valid),
    .rx_ack_seq        (tx_rx_ack_seq),
    .rx_nak_valid      (tx_rx_nak_valid),
    .rx_nak_seq        (tx_rx_nak_seq),
    .rx_pause          (tx_rx_pause),
    .partner_pause     (tx_partner_pause),
    .resync_count      (tx_resync_count),
    .resync_expected   (tx_resync_expected),
    .resync_heard      (tx_resync_heard),
    .resync_echo       (tx_resync_echo),
    .resync_round      (tx_resync_round),
    .resync_echo_round (tx_resync_echo_round),
    .resync_up         (tx_resync_up),
    .link_up           (tx_link_up),
    .epoch             (tx_epoch),
    .resume_seq        (tx_resume_seq),
    .restart_count     (tx_restart_count),
    .rx_enable         (rx_enable),
    .rx_expected       (rx_enable_expected),
    .data_wait         (tx_data_wait),
    .phy_tx_data       (phy_tx_data)
  );

  // Core to rx: pause mark
  logic [4:0] rx_pause_mark;

  value_cross #(
    .WIDTH       (5),
    .RESET_VALUE (5'd10)
  ) u_core_to_rx (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .dst_clk    (rx_clk),
    .dst_rst_n  (rx_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  (pause_mark),
    .src_active (),
    .dst_value  (rx_pause_mark),
    .dst_update (),
    .dst_active ()
  );

  // Receive unit
  logic                 rx_fifo_active;
  logic [4:0]           rx_fifo_level;
  logic                 rx_push;
  logic                 rx_push_first;
  logic                 rx_push_last;
  logic                 rx_push_error;
  logic [SEQ_BITS-1:0]  rx_push_seq;
  logic [3:0]           rx_push_epoch;
  logic [31:0]          rx_push_meta;
  logic [BEAT_BITS-1:0] rx_push_data;
  logic                 rx_partner_seen;
  logic                 rx_partner_ack_valid;
  logic [SEQ_BITS-1:0]  rx_partner_ack_seq;
  logic                 rx_partner_nak_valid;
  logic [SEQ_BITS-1:0]  rx_partner_nak_seq;
  logic [7:0]           rx_partner_credit;
  logic [SEQ_BITS-1:0]  rx_partner_commit;
  logic [2:0]           rx_crc_error_count;
  logic [2:0]           rx_control_error_count;
  logic [2:0]           rx_overflow_count;
  logic [2:0]           rx_nak_sent_count;
  logic [2:0]           rx_nak_received_count;

  link_rx u_link_rx (
    .rx_clk              (rx_clk),
    .rst_n               (rx_rst_n),
    .scan_en             (scan_en),
    .phy_rx_data         (phy_rx_data),
    .enable              (rx_link_enable),
    .enable_expected     (rx_link_expected),
    .enable_epoch        (rx_link_epoch),
    .pause_mark          (rx_pause_mark),
    .fifo_active         (rx_fifo_active),
    .fifo_level          (rx_fifo_level),
    .push                (rx_push),
    .push_first          (rx_push_first),
    .push_last           (rx_push_last),
    .push_error          (rx_push_error),
    .push_seq            (rx_push_seq),
    .push_epoch          (rx_push_epoch),
    .push_meta           (rx_push_meta),
    .push_data           (rx_push_data),
    .ack_valid           (rx_ack_valid),
    .ack_seq             (rx_ack_seq),
    .nak_valid           (rx_nak_valid),
    .nak_seq             (rx_nak_seq),
    .pause               (rx_pause),
    .partner_seen        (rx_partner_seen),
    .partner_ack_valid   (rx_partner_ack_valid),
    .partner_ack_seq     (rx_partner_ack_seq),
    .partner_nak_valid   (rx_partner_nak_valid),
    .partner_nak_seq     (rx_partner_nak_seq),
    .partner_pause       (rx_partner_pause),
    .partner_credit      (rx_partner_credit),
    .partner_commit      (rx_partner_commit),
    .resync_count        (rx_resync_count),
    .resync_expected     (rx_resync_expected),
    .resync_heard        (rx_resync_heard),
    .resync_echo         (rx_resync_echo),
    .resync_round        (rx_resync_round),
    .resync_echo_round   (rx_resync_echo_round),
    .resync_up           (rx_resync_up),
    .crc_error_count     (rx_crc_error_count),
    .control_error_count (rx_control_error_count),
    .overflow_count      (rx_overflow_count),
    .nak_sent_count      (rx_nak_sent_count),
    .nak_received_count  (rx_nak_received_count)
  );

  // Rx to core: partner frames
  logic                     rx_fifo_rd_active;
  logic                     rx_fifo_empty;
  logic                     rx_fifo_pop;
  logic [RX_ENTRY_BITS-1:0] rx_fifo_out;

  async_fifo #(
    .WIDTH      (RX_ENTRY_BITS),
    .DEPTH_BITS (4),
    .RD_AT_EDGE (1'b1)
  ) u_rx_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (rx_push),
    .push_data ({rx_push_first, rx_push_last, rx_push_error, rx_push_seq, rx_push_epoch, rx_push_meta, rx_push_data}),
    .wr_active (rx_fifo_active),
    .full      (),
    .wr_level  (rx_fifo_level),
    .pop       (rx_fifo_pop),
    .pop_data  (rx_fifo_out),
    .rd_active (rx_fifo_rd_active),
    .empty     (rx_fifo_empty),
    .rd_level  ()
  );

  // Rx to core: partner control fields and event counts
  logic                rx_to_core_update;
  logic                rx_to_core_active;
  logic                core_partner_seen;
  logic                core_ack_valid;
  logic                core_nak_valid;
  logic [2:0]          core_crc_error_count;
  logic [2:0]          core_control_error_count;
  logic [2:0]          core_overflow_count;
  logic [2:0]          core_nak_sent_count;
  logic [2:0]          core_nak_received_count;

  value_cross #(
    .WIDTH (50)
  ) u_rx_to_core (
    .src_clk    (rx_clk),
    .src_rst_n  (rx_rst_n),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .src_value  ({rx_partner_seen, rx_partner_ack_valid, rx_partner_ack_seq, rx_partner_nak_valid, rx_partner_nak_seq,
                  rx_partner_credit, rx_partner_commit, rx_crc_error_count, rx_control_error_count,
                  rx_overflow_count, rx_nak_sent_count, rx_nak_received_count}),
    .src_active (),
    .dst_value  ({core_partner_seen, core_ack_valid, ack_seq, core_nak_valid, nak_seq,
                  credit, commit_seq, core_crc_error_count, core_control_error_count,
                  core_overflow_count, core_nak_sent_count, core_nak_received_count}),
    .dst_update (rx_to_core_update),
    .dst_active (rx_to_core_active)
  );

  assign ack_valid = rx_to_core_update & core_ack_valid;
  assign nak_valid = rx_to_core_update & core_nak_valid;
  assign commit_valid = rx_to_core_update & core_partner_seen;

  // Register slice between the receive FIFO beside the PHY and the m_axis stage on the
  // west edge: m_axis_tready then ends in the slice, and the FIFO's pop comes from a flop.
  logic                     rx_slice_active;
  logic                     rx_slice_valid;
  logic                     rx_slice_pop;
  logic [RX_ENTRY_BITS-1:0] rx_slice_out;

  stream_slice #(
    .WIDTH (RX_ENTRY_BITS)
  ) u_rx_slice (
    .clk        (core_clk),
    .rst_n      (core_edge_rst_n),
    .scan_en    (scan_en),
    .active     (rx_fifo_rd_active),
    .in_valid   (~rx_fifo_empty),
    .in_data    (rx_fifo_out),
    .in_ready   (rx_fifo_pop),
    .out_active (rx_slice_active),
    .out_valid  (rx_slice_valid),
    .out_data   (rx_slice_out),
    .out_ready  (rx_slice_pop)
  );

  // m_axis stage
  partner_port u_partner_port (
    .core_clk      (core_clk),
    .rst_n         (core_edge_rst_n),
    .live          (core_live),
    .commit_rst_n  (commit_core_rst_n),
    .scan_en       (scan_en),
    .epoch         (core_epoch),
    .fifo_active   (rx_slice_active),
    .fifo_empty    (~rx_slice_valid),
    .fifo_first    (rx_slice_out[RX_ENTRY_BITS-1]),
    .fifo_last     (rx_slice_out[RX_ENTRY_BITS-2]),
    .fifo_error    (rx_slice_out[RX_ENTRY_BITS-3]),
    .fifo_seq      (rx_slice_out[BEAT_BITS+36+:SEQ_BITS]),
    .fifo_epoch    (rx_slice_out[BEAT_BITS+32+:4]),
    .fifo_meta     (rx_slice_out[BEAT_BITS+:32]),
    .fifo_data     (rx_slice_out[BEAT_BITS-1:0]),
    .fifo_pop      (rx_slice_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .commit_seq    (delivered_seq),
    .settled       (port_settled)
  );

  // Link state towards the scheduler
  logic       up_seen;
  logic [3:0] epoch_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_seen <= 1'b0;
      epoch_seen <= '0;
    end else if (tx_to_core_update) begin
      up_seen <= core_link_up;
      epoch_seen <= core_epoch;
    end
  end

  assign link_up = core_link_up;
  assign resume_valid = tx_to_core_update & core_link_up & (~up_seen | (epoch_seen != core_epoch));
  assign resume_seq = core_resume_seq;
  assign core_quiet_down = core_quiet & ~core_link_up & port_settled;

  // Events, one pulse a cycle until each count is caught up
  // After a core reset the counts are taken as they are on the first update, because the
  // far side keeps its own counts across a reset of the core. A reset of the far domain
  // starts its counts again from 0, so the core then counts from 0 as well and takes the
  // events of that domain's own restart. Nothing is counted while a crossing is in reset.
  logic       rx_counts_taken;
  logic       tx_counts_taken;
  logic [2:0] crc_error_seen;
  logic [2:0] control_error_seen;
  logic [2:0] overflow_seen;
  logic [2:0] nak_sent_seen;
  logic [2:0] nak_received_seen;
  logic [2:0] restart_seen;
  logic       rx_counting;
  logic       tx_counting;

  assign rx_counting = rx_counts_taken & rx_to_core_active;
  assign tx_counting = tx_counts_taken & tx_to_core_dst_active;

  assign crc_error = rx_counting & (crc_error_seen != core_crc_error_count);
  assign control_crc_error = rx_counting & (control_error_seen != core_control_error_count);
  assign rx_overflow = rx_counting & (overflow_seen != core_overflow_count);
  assign nak_sent = rx_counting & (nak_sent_seen != core_nak_sent_count);
  assign nak_received = rx_counting & (nak_received_seen != core_nak_received_count);
  assign restart = tx_counting & (restart_seen != core_restart_count);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_counts_taken <= 1'b0;
      tx_counts_taken <= 1'b0;
      crc_error_seen <= '0;
      control_error_seen <= '0;
      overflow_seen <= '0;
      nak_sent_seen <= '0;
      nak_received_seen <= '0;
      restart_seen <= '0;
    end else begin
      if (!rx_to_core_active) begin
        crc_error_seen <= '0;
        control_error_seen <= '0;
        overflow_seen <= '0;
        nak_sent_seen <= '0;
        nak_received_seen <= '0;
      end else if (!rx_counts_taken) begin
        if (rx_to_core_update) begin
          rx_counts_taken <= 1'b1;
          crc_error_seen <= core_crc_error_count;
          control_error_seen <= core_control_error_count;
          overflow_seen <= core_overflow_count;
          nak_sent_seen <= core_nak_sent_count;
          nak_received_seen <= core_nak_received_count;
        end
      end else begin
        crc_error_seen <= crc_error_seen + 3'(crc_error);
        control_error_seen <= control_error_seen + 3'(control_crc_error);
        overflow_seen <= overflow_seen + 3'(rx_overflow);
        nak_sent_seen <= nak_sent_seen + 3'(nak_sent);
        nak_received_seen <= nak_received_seen + 3'(nak_received);
      end

      if (!tx_to_core_dst_active) begin
        restart_seen <= '0;
      end else if (!tx_counts_taken) begin
        if (tx_to_core_update) begin
          tx_counts_taken <= 1'b1;
          restart_seen <= core_restart_count;
        end
      end else begin
        restart_seen <= restart_seen + 3'(restart);
      end
    end
  end

endmodule
