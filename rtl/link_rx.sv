// Receive side of the link, one 288-bit beat per rx_clk from the PHY.
// A capture register on the falling edge of rx_clk, its retime register on the rising edge
// and a decode stage (symbol check, control CRC, data term of the frame CRC) feed the frame
// logic, which forwards the payload of the expected frame cut-through into the receive
// FIFO, one beat behind so that the last beat can be closed with the result of the frame
// CRC. It keeps the expected sequence, the acknowledge and the repeated negative
// acknowledge, and passes the partner's control fields on.
module link_rx
  import mirror_engine_pkg::*;
  import crc32_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [PHY_BITS-1:0]   phy_rx_data,

  // Set by link_tx
  input  logic                  enable,
  input  logic [SEQ_BITS-1:0]   enable_expected,
  input  logic [3:0]            enable_epoch,
  input  logic [4:0]            pause_mark,

  // Receive FIFO write side
  input  logic                  fifo_active,
  input  logic [4:0]            fifo_level,
  output logic                  push,
  output logic                  push_first,
  output logic                  push_last,
  output logic                  push_error,
  output logic [SEQ_BITS-1:0]   push_seq,
  output logic [3:0]            push_epoch,
  output logic [31:0]           push_meta,
  output logic [BEAT_BITS-1:0]  push_data,

  // Owed to the partner
  output logic                  ack_valid,
  output logic [SEQ_BITS-1:0]   ack_seq,
  output logic                  nak_valid,
  output logic [SEQ_BITS-1:0]   nak_seq,
  output logic                  pause,

  // Heard from the partner
  output logic                  partner_seen,
  output logic                  partner_ack_valid,
  output logic [SEQ_BITS-1:0]   partner_ack_seq,
  output logic                  partner_nak_valid,
  output logic [SEQ_BITS-1:0]   partner_nak_seq,
  output logic                  partner_pause,
  output logic [7:0]            partner_credit,
  output logic [SEQ_BITS-1:0]   partner_commit,
  output logic [3:0]            resync_count,
  output logic [SEQ_BITS-1:0]   resync_expected,
  output logic                  resync_heard,
  output logic [SEQ_BITS-1:0]   resync_echo,
  output logic [1:0]            resync_round,
  output logic [1:0]            resync_echo_round,
  output logic                  resync_up,

  // Event counts, each wrapping at 8
  output logic [2:0]            crc_error_count,
  output logic [2:0]            control_error_count,
  output logic [2:0]            overflow_count,
  output logic [2:0]            nak_sent_count,
  output logic [2:0]            nak_received_count
);

  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_END = 8'hFD;
  localparam logic [7:0] CODE_RESYNC = 8'hF7;

  localparam int FIFO_DEPTH = 16;

  // Capture at the PHY
  // The PHY turns its data 0.6 to 2.4 ns after rx_clk rises, so the capture bank takes it
  // on the falling edge, in the middle of the window, and the retime bank takes it on to
  // the rising edge. Keep the capture bank a plain register with nothing in front of it,
  // since the flow places it in rows along the PHY's receive pins. Its clock comes from
  // one inverter cell, because synthesis would otherwise give each flop an inverter of
  // its own.
  logic                capture_clk;
  logic [PHY_BITS-1:0] capture_fall;
  logic [PHY_BITS-1:0] retimed;

  sg13g2_inv_4 u_capture_clock_invert (
    .A (rx_clk),
    .Y (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_fall <= phy_rx_data;
  end

  // Retime, one gate a PHY lane
  // A lane's retime register loads only when its capture bits differ from those it holds,
  // which between frames is rare. The compare has half a cycle, from the falling edge to
  // the rising one, and each lane's stays beside its own 36 capture registers. The retime
  // registers are reset so that the compare never stays unknown in a four-state run.
  localparam int LANE_BITS = PHY_BITS / PHY_LANES;
  localparam int LANE_BYTES = BEAT_BITS / PHY_LANES;

  logic [PHY_LANES-1:0] retime_change;
  logic [PHY_LANES-1:0] retime_loaded;

  for (genvar l = 0; l < PHY_LANES; l++) begin : g_retime
    logic                 retime_clk;
    logic [LANE_BITS-1:0] capture_retime;

    assign retime_change[l] = (capture_fall[LANE_BITS*l +: LANE_BITS] != capture_retime);

    clock_gate u_retime_gate (
      .clk         (rx_clk),
      .enable      (retime_change[l]),
      .test_enable (scan_en),
      .gated_clk   (retime_clk)
    );

    always_ff @(posedge retime_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_retime <= '0;
      end else begin
        capture_retime <= capture_fall[LANE_BITS*l +: LANE_BITS];
      end
    end

    assign retimed[LANE_BITS*l +: LANE_BITS] = capture_retime;
  end

  // Decode
  logic [BEAT_BITS-1:0] capture_bytes;
  logic [SYMBOLS-1:0]   capture_k;
  logic                 capture_payload;
  logic                 capture_control;
  logic                 capture_known_code;
  logic                 capture_control_good;

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
    assign capture_bytes[8*s+7:8*s] = retimed[9*s+7:9*s];
    assign capture_k[s] = retimed[9*s+8];
  end

  assign capture_known_code = (capture_bytes[7:0] == CODE_IDLE) | (capture_bytes[7:0] == CODE_START)
                            | (capture_bytes[7:0] == CODE_END) | (capture_bytes[7:0] == CODE_RESYNC);
  assign capture_payload = (capture_k == '0);
  assign capture_control = (capture_k == SYMBOLS'(1));
  assign capture_control_good = capture_control & capture_known_code
                              & (crc32_control(capture_bytes[95:0]) == capture_bytes[127:96]);

  // Stage 1
  // The beat's flags load in every cycle, so a beat that repeats the one before still
  // counts as a beat. Each lane's bytes load only one cycle after its retime register did.
  logic                 stage1_payload;
  logic                 stage1_k_error;
  logic                 stage1_control_good;
  logic                 stage1_control_bad;
  logic                 stage1_fresh;
  logic                 control_good_before;
  logic [BEAT_BITS-1:0] stage1_word;
  logic [31:0]          stage1_data_term;
  logic                 data_term_clk;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_payload <= 1'b0;
      stage1_k_error <= 1'b0;
      stage1_control_good <= 1'b0;
      stage1_control_bad <= 1'b0;
      retime_loaded <= '1;
      stage1_fresh <= 1'b1;
      control_good_before <= 1'b0;
    end else begin
      stage1_payload <= capture_payload;
      stage1_k_error <= ~capture_payload & ~capture_k[0];
      stage1_control_good <= capture_control_good;
      stage1_control_bad <= capture_k[0] & ~capture_control_good;
      retime_loaded <= retime_change;
      stage1_fresh <= |retime_loaded;
      control_good_before <= stage1_control_good;
    end
  end

  for (genvar l = 0; l < PHY_LANES; l++) begin : g_stage1
    logic                  stage1_clk;
    logic [LANE_BYTES-1:0] bytes;

    clock_gate u_stage1_gate (
      .clk         (rx_clk),
      .enable      (retime_loaded[l]),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      bytes <= capture_bytes[LANE_BYTES*l +: LANE_BYTES];
    end

    assign stage1_word[LANE_BYTES*l +: LANE_BYTES] = bytes;
  end

  clock_gate u_data_term_gate (
    .clk         (rx_clk),
    .enable      (capture_payload),
    .test_enable (scan_en),
    .gated_clk   (data_term_clk)
  );

  always_ff @(posedge data_term_clk) begin
    stage1_data_term <= crc32_beat(32'h0, capture_bytes);
  end

  // Fields of the decoded beat
  logic [7:0]          code;
  logic [4:0]          flags;
  logic [SEQ_BITS-1:0] start_seq;
  logic [5:0]          start_beats;
  logic [31:0]         start_meta;
  logic [31:0]         end_crc;
  logic [SEQ_BITS-1:0] seq_ahead;
  logic                is_start;
  logic                is_end;
  logic                is_resync;

  assign code = stage1_word[7:0];
  assign flags = stage1_word[28:24];
  assign start_seq = stage1_word[135:128];
  assign start_beats = stage1_word[181:176];
  assign end_crc = stage1_word[159:128];
  assign is_start = stage1_control_good & (code == CODE_START);
  assign is_end = stage1_control_good & (code == CODE_END);
  assign is_resync = stage1_control_good & (code == CODE_RESYNC);

  // m_axis_tuser layout: tag, stripe, index, source, kind
  assign start_meta = {stage1_word[136], stage1_word[174:172], stage1_word[171:168], stage1_word[167:160], stage1_word[159:144]};

  // Frame state
  logic                 enabled;
  logic [SEQ_BITS-1:0]  expected;
  logic                 in_frame;
  logic                 frame_written;
  logic [5:0]           beat_count;
  logic [5:0]           beat_target;
  logic [31:0]          frame_meta;
  logic [3:0]           frame_epoch;
  logic                 hold_valid;
  logic                 hold_first;
  logic [BEAT_BITS-1:0] hold_data;
  logic [31:0]          frame_crc;

  assign seq_ahead = start_seq - expected;

  // Room for a beat that leaves the reserved entry free, and for a last beat
  logic room_normal;
  logic room_last;

  assign room_normal = fifo_active & (fifo_level <= 5'(FIFO_DEPTH - 2));
  assign room_last = fifo_active & (fifo_level <= 5'(FIFO_DEPTH - 1));

  // Frame decisions
  logic payload_taken;
  logic payload_overflow;
  logic payload_excess;
  logic frame_corrupt;
  logic end_good;
  logic end_bad;
  logic end_no_room;
  logic close_error;
  logic accept;
  logic open_frame;
  logic start_ahead;
  logic raise_nak;
  logic hold_write;

  assign payload_excess = in_frame & stage1_payload & (beat_count == beat_target);
  assign payload_taken = in_frame & fifo_active & stage1_payload & ~payload_excess & (~hold_valid | room_normal);
  assign payload_overflow = in_frame & fifo_active & stage1_payload & ~payload_excess & hold_valid & ~room_normal;
  assign frame_corrupt = in_frame & (~enabled | stage1_k_error | stage1_control_bad | is_start | is_resync | payload_excess);
  assign end_good = in_frame & is_end & (frame_crc == end_crc) & (beat_count == beat_target) & hold_valid;
  assign end_no_room = end_good & ~frame_written & ~room_last;
  assign end_bad = in_frame & is_end & ~end_good;
  assign accept = end_good & ~end_no_room;
  assign close_error = frame_corrupt | payload_overflow | end_bad | end_no_room;
  assign open_frame = enabled & fifo_active & is_start & (start_seq == expected) & (start_beats != '0);
  assign start_ahead = enabled & is_start & ~open_frame & (seq_ahead != '0) & ~seq_ahead[7];
  assign raise_nak = close_error | start_ahead | (enabled & is_start & (start_seq == expected) & (start_beats == '0));
  assign hold_write = payload_taken & hold_valid;

  // Receive FIFO write
  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_error = 1'b0;
    if (hold_write) begin
      push = 1'b1;
    end
    if (accept) begin
      push = 1'b1;
      push_last = 1'b1;
    end
    if (close_error && frame_written) begin
      push = 1'b1;
      push_last = 1'b1;
      push_error = 1'b1;
    end
  end

  assign push_first = hold_first;
  assign push_seq = expected;
  assign push_epoch = frame_epoch;
  assign push_meta = frame_meta;
  assign push_data = hold_data;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      expected <= '0;
      in_frame <= 1'b0;
      frame_written <= 1'b0;
      hold_valid <= 1'b0;
      ack_valid <= 1'b0;
      ack_seq <= '0;
      nak_valid <= 1'b0;
      pause <= 1'b0;
      crc_error_count <= '0;
      overflow_count <= '0;
      nak_sent_count <= '0;
    end else begin
      enabled <= enable;
      pause <= (fifo_level >= pause_mark);

      // Frame end or loss
      if (close_error || accept || !enabled || !fifo_active) begin
        in_frame <= 1'b0;
        hold_valid <= 1'b0;
        frame_written <= 1'b0;
      end

      // Payload
      if (payload_taken) begin
        hold_valid <= 1'b1;
        if (hold_valid) begin
          frame_written <= 1'b1;
        end
      end

      // New frame
      if (open_frame) begin
        in_frame <= 1'b1;
        frame_written <= 1'b0;
        hold_valid <= 1'b0;
      end

      // Acknowledge state
      if (!enabled) begin
        expected <= enable_expected;
        ack_valid <= 1'b0;
        nak_valid <= 1'b0;
        in_frame <= 1'b0;
      end else if (accept) begin
        expected <= expected + 1'b1;
        ack_valid <= 1'b1;
        ack_seq <= expected;
        nak_valid <= 1'b0;
      end else if (raise_nak) begin
        nak_valid <= 1'b1;
      end

      // Events
      if (enabled && raise_nak && !nak_valid) begin
        nak_sent_count <= nak_sent_count + 1'b1;
      end
      if (end_bad || payload_excess) begin
        crc_error_count <= crc_error_count + 1'b1;
      end
      if (payload_overflow || end_no_room) begin
        overflow_count <= overflow_count + 1'b1;
      end
    end
  end

  assign nak_seq = expected;

  // Frame header
  logic frame_open_clk;

  clock_gate u_frame_open_gate (
    .clk         (rx_clk),
    .enable      (open_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_open_clk)
  );

  always_ff @(posedge frame_open_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_target <= '0;
      frame_meta <= '0;
      frame_epoch <= '0;
    end else begin
      beat_target <= start_beats;
      frame_meta <= start_meta;
      frame_epoch <= enable_epoch;
    end
  end

  // Held beat
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (rx_clk),
    .enable      (payload_taken),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first <= 1'b0;
    end else begin
      hold_first <= ~hold_valid;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= stage1_word;
  end

  // Frame CRC and beat count
  logic frame_crc_clk;

  clock_gate u_frame_crc_gate (
    .clk         (rx_clk),
    .enable      (open_frame | payload_taken),
    .test_enable (scan_en),
    .gated_clk   (frame_crc_clk)
  );

  always_ff @(posedge frame_crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (open_frame) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge frame_crc_clk) begin
    if (open_frame) begin
      frame_crc <= crc32_header(stage1_word[191:128]);
    end else begin
      frame_crc <= crc32_beat(frame_crc, '0) ^ stage1_data_term;
    end
  end

  // Partner's control fields, from beats with a good control CRC only
  // Between frames the partner repeats one IDLE beat, so a good beat loads the fields only
  // if stage 1 took new bytes or the beat before was not good. Otherwise they already
  // hold its fields, and it cannot count a new negative acknowledge.
  logic partner_nak_new;
  logic partner_load;
  logic partner_clk;
  logic resync_clk;

  assign partner_nak_new = flags[0] & (~partner_nak_valid | (partner_nak_seq != stage1_word[23:16]));
  assign partner_load = stage1_control_good & (stage1_fresh | ~control_good_before);

  clock_gate u_partner_gate (
    .clk         (rx_clk),
    .enable      (partner_load),
    .test_enable (scan_en),
    .gated_clk   (partner_clk)
  );

  always_ff @(posedge partner_clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_seen <= 1'b0;
      partner_ack_valid <= 1'b0;
      partner_ack_seq <= '0;
      partner_nak_valid <= 1'b0;
      partner_nak_seq <= '0;
      partner_pause <= 1'b0;
      partner_credit <= '0;
      partner_commit <= '0;
      nak_received_count <= '0;
    end else begin
      partner_seen <= 1'b1;
      partner_ack_seq <= stage1_word[15:8];
      partner_nak_seq <= stage1_word[23:16];
      partner_nak_valid <= flags[0];
      partner_pause <= flags[1];
      partner_ack_valid <= flags[3];
      partner_credit <= stage1_word[39:32];
      partner_commit <= stage1_word[47:40];
      if (partner_nak_new) begin
        nak_received_count <= nak_received_count + 1'b1;
      end
    end
  end

  clock_gate u_resync_gate (
    .clk         (rx_clk),
    .enable      (is_resync),
    .test_enable (scan_en),
    .gated_clk   (resync_clk)
  );

  always_ff @(posedge resync_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count <= '0;
      resync_expected <= '0;
      resync_heard <= 1'b0;
      resync_echo <= '0;
      resync_round <= '0;
      resync_echo_round <= '0;
      resync_up <= 1'b0;
    end else begin
      resync_count <= resync_count + 1'b1;
      resync_expected <= stage1_word[55:48];
      resync_echo <= stage1_word[63:56];
      resync_heard <= flags[2];
      resync_up <= flags[4];
      resync_round <= stage1_word[65:64];
      resync_echo_round <= stage1_word[73:72];
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_error_count <= '0;
    end else if (stage1_control_bad) begin
      control_error_count <= control_error_count + 1'b1;
    end
  end

endmodule
