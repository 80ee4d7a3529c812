// Transmit side of the link, one 288-bit beat per tx_clk into the PHY.
// While the link is up it sends frames in descriptor order (START, paced payload beats
// from the data or lane FIFO, END with the frame CRC) and IDLE beats in between, every
// non-payload beat carrying the control fields and their CRC. After a reset of any domain,
// or a RESYNC from the partner that starts a new handshake, it drops the link, moves to a
// new restart round and empties its FIFOs. Until the core reports that it has stopped and
// that its commit has crossed for this round, it sends IDLE beats, and then RESYNC beats
// until both sides know where to resume.
module link_tx
  import mirror_engine_pkg::*;
  import crc32_pkg::*;
#(
  parameter int TOKEN_CAP = 72
) (
  input  logic                  tx_clk,
  input  logic                  rst_n,
  input  logic                  commit_rst_n,
  input  logic                  scan_en,

  // Frame descriptors
  input  logic                  desc_empty,
  input  logic [SEQ_BITS-1:0]   desc_seq,
  input  logic                  desc_kind,
  input  logic                  desc_from_lanes,
  input  logic [5:0]            desc_beats,
  input  logic [TAG_BITS-1:0]   desc_tag,
  input  logic [7:0]            desc_stripe,
  input  logic [3:0]            desc_index,
  input  logic [2:0]            desc_source,
  output logic                  desc_pop,

  // Payload sources
  input  logic                  data_empty,
  input  logic [5:0]            data_level,
  input  logic [BEAT_BITS-1:0]  data_beat,
  output logic                  data_pop,
  input  logic                  lane_empty,
  input  logic [5:0]            lane_level,
  input  logic [BEAT_BITS-1:0]  lane_beat,
  output logic                  lane_pop,

  // Core state
  input  logic                  core_active,
  input  logic                  core_update,
  input  logic [SEQ_BITS-1:0]   core_commit,
  input  logic [7:0]            core_window,
  input  logic                  core_quiet,
  input  logic [3:0]            core_epoch,

  // Receiver state
  input  logic                  rx_active,
  input  logic                  rx_update,
  input  logic                  rx_ack_valid,
  input  logic [SEQ_BITS-1:0]   rx_ack_seq,
  input  logic                  rx_nak_valid,
  input  logic [SEQ_BITS-1:0]   rx_nak_seq,
  input  logic                  rx_pause,
  input  logic                  partner_pause,
  input  logic [3:0]            resync_count,
  input  logic [SEQ_BITS-1:0]   resync_expected,
  input  logic                  resync_heard,
  input  logic [SEQ_BITS-1:0]   resync_echo,
  input  logic [1:0]            resync_round,
  input  logic [1:0]            resync_echo_round,
  input  logic                  resync_up,

  // Link state
  output logic                  link_up,
  output logic [3:0]            epoch,
  output logic [SEQ_BITS-1:0]   resume_seq,
  output logic [2:0]            restart_count,
  output logic                  rx_enable,
  output logic [SEQ_BITS-1:0]   rx_expected,
  output logic                  data_wait,

  output logic [PHY_BITS-1:0]   phy_tx_data
);

  localparam logic [5:0] START_BEATS = 6'd8;

  localparam logic [2:0] BEAT_IDLE = 3'd0;
  localparam logic [2:0] BEAT_START = 3'd1;
  localparam logic [2:0] BEAT_END = 3'd2;
  localparam logic [2:0] BEAT_RESYNC = 3'd3;
  localparam logic [2:0] BEAT_PAYLOAD = 3'd4;

  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_END = 8'hFD;
  localparam logic [7:0] CODE_RESYNC = 8'hF7;

  // Pacing: 23 tokens a beat, 25 a payload beat, at most TOKEN_CAP stored
  localparam int TOKEN_BITS = $clog2(TOKEN_CAP + 24);
  localparam logic [TOKEN_BITS-1:0] TOKENS_PER_BEAT = TOKEN_BITS'(23);
  localparam logic [TOKEN_BITS-1:0] TOKENS_PER_PAYLOAD = TOKEN_BITS'(25);
  localparam logic [TOKEN_BITS-1:0] TOKENS_MAX = TOKEN_BITS'(TOKEN_CAP);

  // Commit copy and restart epoch
  // Both are cleared only when the core and tx domains are both in reset. The commit then
  // survives a reset of either one, and an epoch never repeats while entries tagged with it
  // can still wait in the receive FIFO. The low two bits of the epoch are the restart round
  // sent in RESYNC beats, so a round also survives a single reset. A tx reset holds fresh,
  // and with it round_entry, high on every edge while it lasts, so the epoch steps only once
  // rst_n has released. A tx reset of any length then moves it by one.
  logic [SEQ_BITS-1:0] commit_copy;
  logic                round_entry;

  always_ff @(posedge tx_clk or negedge commit_rst_n) begin
    if (!commit_rst_n) begin
      commit_copy <= '1;
      epoch <= '0;
    end else begin
      if (core_update) begin
        commit_copy <= core_commit;
      end
      if (round_entry && rst_n) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  // Restart state
  logic                up;
  logic                fresh;
  logic [SEQ_BITS-1:0] restart_commit;
  logic [SEQ_BITS-1:0] my_expected;
  logic [1:0]          round;
  logic                heard;
  logic [SEQ_BITS-1:0] partner_expected;
  logic [1:0]          partner_round;
  logic                owe_reply;
  logic                drained;
  logic [2:0]          drain_wait;
  logic [3:0]          resync_seen;
  logic                resync_synced;
  logic                peer_was_down;

  logic peer_down;
  logic resync_new;
  logic resync_newer;
  logic resync_restart;
  logic resync_reply;
  logic resync_confirms;
  logic resync_heard_now;
  logic restart_entry;
  logic restart_clear;
  logic fifos_empty;
  logic core_quiet_now;
  logic come_up;

  assign my_expected = restart_commit + 1'b1;
  assign round = epoch[1:0];
  assign peer_down = ~core_active | ~rx_active;
  // The first update after the rx crossing comes back only sets the count seen. Its fields
  // may be left from a RESYNC received long before, or be the reset value.
  assign resync_new = rx_update & resync_synced & (resync_count != resync_seen);

  // The line keeps beats in order and a side's expected number is fixed for its round, so
  // once a RESYNC of the partner is recorded, one with another round or expected number
  // comes from a later restart of the partner, even where the round has repeated
  assign resync_newer = heard & ((resync_round != partner_round) | (resync_expected != partner_expected));

  // RESYNC while up
  // A heard=0 RESYNC, or one from a side still down that echoes another round or comes
  // from a later restart of that side, starts a new handshake. One from a side still down
  // that echoes our round in the recorded round is answered once with the up flag, because
  // that side may never have heard our heard=1. A RESYNC with the up flag is never
  // answered, so two up sides never keep each other busy.
  assign resync_restart = up & resync_new
                        & (~resync_heard | (~resync_up & ((resync_echo_round != round) | resync_newer)));
  assign resync_reply = up & resync_new & ~resync_restart & ~resync_up;

  // RESYNC while down
  // A heard=1 RESYNC that echoes another round in the recorded round, or before any
  // record, was sent before this restart, and it is dropped like a lost beat. Taking its
  // expected and round would make us echo a handshake that the partner has finished, and
  // an up partner would answer that forever. One from a later restart of the partner is
  // recorded, whatever it echoes, so that a record taken from a beat of the partner's
  // earlier round is replaced. A RESYNC that starts a handshake while up counts as heard
  // in the new round by the same rule.
  assign resync_confirms = resync_heard & (resync_echo_round == round) & (resync_echo == my_expected);
  assign resync_heard_now = ~resync_heard | (resync_echo_round == round) | resync_newer;

  // A domain going down during a handshake also starts a new round
  assign restart_entry = fresh | (up & (peer_down | resync_restart));
  assign round_entry = restart_entry | (~up & peer_down & ~peer_was_down);
  assign restart_clear = restart_entry | (~up & peer_down);
  assign fifos_empty = desc_empty & data_empty & lane_empty;
  assign core_quiet_now = core_quiet & (core_epoch == epoch);
  assign come_up = ~up & ~restart_clear & drained & resync_new & resync_confirms;

  // Beat choice
  logic       in_frame;
  logic [5:0] remaining;
  logic       from_lanes;
  logic [TOKEN_BITS-1:0] tokens;
  logic       source_empty;
  logic       send_start;
  logic       send_reply;
  logic       send_payload;
  logic       send_end;
  logic [2:0] beat_kind;

  assign source_empty = from_lanes ? lane_empty : data_empty;
  assign send_end = up & in_frame & (remaining == '0);
  assign send_payload = up & in_frame & (remaining != '0) & ~source_empty & ~partner_pause & (tokens >= (TOKENS_PER_PAYLOAD - TOKENS_PER_BEAT));
  // A frame starts only once its source holds 8 beats, or all of a shorter frame. The
  // bucket then lets the frame run at the link rate for a while, faster than either
  // source refills, and a FIFO that ran dry would waste the stored tokens.
  logic [5:0] start_level;
  logic [5:0] start_need;
  logic       source_ready;

  assign start_level = desc_from_lanes ? lane_level : data_level;
  assign start_need = (desc_beats < START_BEATS) ? desc_beats : START_BEATS;
  assign source_ready = (start_level >= start_need);
  assign send_reply = up & ~in_frame & owe_reply;
  assign send_start = up & ~in_frame & ~owe_reply & ~desc_empty & source_ready;

  // Held up by the host: a data frame from the data FIFO, open or due to start
  assign data_wait = up & (in_frame ? (~from_lanes & (remaining != '0) & data_empty)
                                    : (~desc_empty & ~desc_from_lanes & ~source_ready));

  // RESYNC only once the core commit has crossed for this round, so that the expected
  // sequence in the first RESYNC is already final
  always_comb begin
    if (!up) begin
      beat_kind = drained ? BEAT_RESYNC : BEAT_IDLE;
    end else if (send_end) begin
      beat_kind = BEAT_END;
    end else if (send_payload) begin
      beat_kind = BEAT_PAYLOAD;
    end else if (send_reply) begin
      beat_kind = BEAT_RESYNC;
    end else if (send_start) begin
      beat_kind = BEAT_START;
    end else begin
      beat_kind = BEAT_IDLE;
    end
  end

  // The FIFOs are emptied while the link is down
  assign desc_pop = send_start | (~up & ~desc_empty);
  assign data_pop = (send_payload & ~from_lanes) | (~up & ~data_empty);
  assign lane_pop = (send_payload & from_lanes) | (~up & ~lane_empty);

  // Token bucket
  logic [TOKEN_BITS-1:0] tokens_added;
  logic [TOKEN_BITS-1:0] tokens_next;

  assign tokens_added = tokens + TOKENS_PER_BEAT - (send_payload ? TOKENS_PER_PAYLOAD : '0);
  assign tokens_next = (tokens_added > TOKENS_MAX) ? TOKENS_MAX : tokens_added;

  // Frame and restart registers
  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= 1'b0;
      fresh <= 1'b1;
      restart_commit <= '0;
      restart_count <= '0;
      heard <= 1'b0;
      partner_expected <= '0;
      partner_round <= '0;
      owe_reply <= 1'b0;
      drained <= 1'b0;
      drain_wait <= '0;
      resync_seen <= '0;
      resync_synced <= 1'b0;
      peer_was_down <= 1'b1;
      resume_seq <= '0;
      in_frame <= 1'b0;
      remaining <= '0;
      from_lanes <= 1'b0;
      tokens <= '0;
    end else begin
      fresh <= 1'b0;
      tokens <= tokens_next;
      peer_was_down <= peer_down;

      if (rx_update) begin
        resync_seen <= resync_count;
      end
      if (!rx_active) begin
        resync_synced <= 1'b0;
      end else if (rx_update) begin
        resync_synced <= 1'b1;
      end

      // Frame progress
      if (send_start) begin
        in_frame <= 1'b1;
        remaining <= desc_beats;
        from_lanes <= desc_from_lanes;
      end
      if (send_payload) begin
        remaining <= remaining - 1'b1;
      end
      if (send_end) begin
        in_frame <= 1'b0;
      end

      if (restart_entry) begin
        restart_count <= restart_count + 1'b1;
      end

      // Answer owed to a side still down
      if (send_reply) begin
        owe_reply <= 1'b0;
      end
      if (resync_reply) begin
        owe_reply <= 1'b1;
      end

      // A RESYNC that restarts the link counts as heard in the new round if it has heard
      // clear, echoes our round or comes from a later restart of the partner
      if (restart_clear) begin
        up <= 1'b0;
        heard <= resync_restart & resync_heard_now;
        owe_reply <= 1'b0;
        drained <= 1'b0;
        drain_wait <= '0;
        in_frame <= 1'b0;
        if (resync_restart && resync_heard_now) begin
          partner_expected <= resync_expected;
          partner_round <= resync_round;
        end
      end else if (!up) begin
        if (resync_new && resync_heard_now) begin
          heard <= 1'b1;
          partner_expected <= resync_expected;
          partner_round <= resync_round;
        end

        // Drain after the core has stopped for this epoch, and take its final commit
        if (!core_quiet_now) begin
          drain_wait <= '0;
        end else if (drain_wait != '1) begin
          drain_wait <= drain_wait + 1'b1;
        end
        if (!drained && core_quiet_now && (drain_wait == '1) && fifos_empty) begin
          drained <= 1'b1;
          restart_commit <= core_commit;
        end

        if (come_up) begin
          up <= 1'b1;
          resume_seq <= resync_expected;
        end
      end
    end
  end

  assign link_up = up;
  assign rx_enable = up;
  assign rx_expected = my_expected;

  // Stage 1: beat bytes without the CRC fields
  logic [7:0]          code;
  logic [SEQ_BITS-1:0] commit_byte;
  logic [63:0]         control_bytes;
  logic [63:0]         idle_bytes;
  logic [63:0]         header_bytes;
  logic                resync_beat;
  logic [15:0]         round_bytes;
  logic [2:0]          stage1_kind;
  logic [BEAT_BITS-1:0] stage1_word;

  assign resync_beat = (beat_kind == BEAT_RESYNC);

  always_comb begin
    case (beat_kind)
      BEAT_START: code = CODE_START;
      BEAT_END: code = CODE_END;
      BEAT_RESYNC: code = CODE_RESYNC;
      default: code = CODE_IDLE;
    endcase
  end

  assign commit_byte = (up | ~drained) ? commit_copy : restart_commit;

  assign control_bytes = {
    (resync_beat & heard) ? partner_expected : 8'h00,
    resync_beat ? my_expected : 8'h00,
    commit_byte,
    core_window,
    {3'b000, resync_beat & up, ~resync_beat & rx_ack_valid, resync_beat & heard, rx_pause, ~resync_beat & rx_nak_valid},
    rx_nak_seq,
    rx_ack_seq,
    code
  };

  assign round_bytes = {
    6'b000000,
    (resync_beat & heard) ? partner_round : 2'b00,
    6'b000000,
    resync_beat ? round : 2'b00
  };

  assign header_bytes = {
    8'h00,
    {2'b00, desc_beats},
    {1'b0, desc_source, desc_index},
    desc_stripe,
    desc_tag[15:8],
    desc_tag[7:0],
    {7'b0000000, desc_kind},
    desc_seq
  };

  // Beat stage gates
  // Between frames the link sends IDLE beats that repeat until a control field moves. The
  // stage 1 gate opens for any other beat, and for an IDLE beat that differs from the
  // IDLE beat it holds; everything in its enable comes from registers. Stage 2 and the
  // output register load one and two cycles behind it, so each stage that stops holds
  // the same IDLE beat as the one ahead of it, and the PHY sees every beat.
  logic beat_other;
  logic stage1_enable;
  logic stage1_loaded;
  logic stage2_loaded;
  logic stage1_clk;
  logic stage2_clk;
  logic output_clk;

  assign idle_bytes = {16'h0000, commit_byte, core_window,
                       {4'b0000, rx_ack_valid, 1'b0, rx_pause, rx_nak_valid}, rx_nak_seq, rx_ack_seq, CODE_IDLE};
  assign beat_other = up ? (in_frame | owe_reply | ~desc_empty) : drained;
  assign stage1_enable = beat_other | (stage1_kind != BEAT_IDLE) | (stage1_word[63:0] != idle_bytes);

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_loaded <= 1'b1;
      stage2_loaded <= 1'b1;
    end else begin
      stage1_loaded <= stage1_enable;
      stage2_loaded <= stage1_loaded;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (tx_clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (tx_clk),
    .enable      (stage1_loaded),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_output_gate (
    .clk         (tx_clk),
    .enable      (stage2_loaded),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The beat stages reset to an all-zero payload beat. It carries no K code, so
  // nothing stale with a good control CRC reaches the partner during a tx reset.
  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_kind <= BEAT_PAYLOAD;
      stage1_word <= '0;
    end else begin
      stage1_kind <= beat_kind;
      if (beat_kind == BEAT_PAYLOAD) begin
        stage1_word <= from_lanes ? lane_beat : data_beat;
      end else begin
        stage1_word <= {64'h0, (beat_kind == BEAT_START) ? header_bytes : 64'h0, 48'h0, round_bytes, control_bytes};
      end
    end
  end

  // Stage 2: control CRC and the data term of the frame CRC
  logic [2:0]           stage2_kind;
  logic [BEAT_BITS-1:0] stage2_word;
  logic [31:0]          stage2_control_crc;
  logic [31:0]          stage2_data_term;
  logic                 data_term_clk;

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_kind <= BEAT_PAYLOAD;
      stage2_word <= '0;
      stage2_control_crc <= '0;
    end else begin
      stage2_kind <= stage1_kind;
      stage2_word <= stage1_word;
      stage2_control_crc <= crc32_control(stage1_word[95:0]);
    end
  end

  clock_gate u_data_term_gate (
    .clk         (tx_clk),
    .enable      (stage1_kind == BEAT_PAYLOAD),
    .test_enable (scan_en),
    .gated_clk   (data_term_clk)
  );

  always_ff @(posedge data_term_clk) begin
    stage2_data_term <= crc32_beat(32'h0, stage1_word);
  end

  // Frame CRC, ready for the END beat one stage behind the last payload beat
  logic [31:0] frame_crc;
  logic        frame_crc_clk;

  clock_gate u_frame_crc_gate (
    .clk         (tx_clk),
    .enable      ((stage2_kind == BEAT_START) | (stage2_kind == BEAT_PAYLOAD)),
    .test_enable (scan_en),
    .gated_clk   (frame_crc_clk)
  );

  always_ff @(posedge frame_crc_clk) begin
    if (stage2_kind == BEAT_START) begin
      frame_crc <= crc32_header(stage2_word[191:128]);
    end else begin
      frame_crc <= crc32_beat(frame_crc, '0) ^ stage2_data_term;
    end
  end

  // Output register at the PHY
  logic [BEAT_BITS-1:0] beat_bytes;
  logic [PHY_BITS-1:0]  beat_symbols;
  logic                 control_beat;

  assign control_beat = (stage2_kind != BEAT_PAYLOAD);

  always_comb begin
    beat_bytes = stage2_word;
    if (control_beat) begin
      beat_bytes[127:96] = stage2_control_crc;
    end
    if (stage2_kind == BEAT_END) begin
      beat_bytes[159:128] = frame_crc;
    end
  end

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
    if (s == 0) begin : g_k_code
      assign beat_symbols[8:0] = {control_beat, beat_bytes[7:0]};
    end else begin : g_data
      assign beat_symbols[9*s+8:9*s] = {1'b0, beat_bytes[8*s+7:8*s]};
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
    end else begin
      phy_tx_data <= beat_symbols;
    end
  end

endmodule
