`timescale 1ns/1ps
// Far-end engine's link as seen from behind the PHY
module partner_model (
  input logic core_rst_n,
  input logic tx_rst_n,
  input logic rx_rst_n
);

  import mirror_ref_pkg::*;

  localparam realtime BEAT_NS = 8.0;
  localparam realtime PAUSE_SLACK_NS = 320.0;
  localparam int WINDOW_LIMIT = 32;
  localparam realtime REPLY_SLACK_NS = 1500.0;

  // After our last domain leaves reset we send IDLE beats while the core stops issuing and
  // our commit reaches the transmitter, and RESYNC only then
  localparam int RESYNC_SETTLE_BEATS = 8;

  // link_tx pops a descriptor as it sends the START, and the descriptor FIFO holds four, so
  // the scheduler chose a frame after the START five frames earlier had left. The margin
  // covers the transmit pipeline and the stripe table's own delays.
  localparam int ORDER_LOOKBACK = 5;
  localparam realtime ORDER_MARGIN_NS = 300.0;

  // Test controls
  bit checks_on = 1'b0;
  bit check_dry_out = 1'b0;
  bit line_faults = 1'b0;
  bit engine_tx_reset = 1'b1;
  bit engine_quiet = 1'b1;
  logic [7:0] credit_out = 8'd32;
  bit pause_out = 1'b0;
  int deliver_delay = 24;
  bit deliver_hold = 1'b0;
  bit hold_engine_acks = 1'b0;
  int frames_wanted = 0;
  int frame_gap = 0;
  int replay_guard = 400;
  int replay_timeout = 1500;

  // Faults on beats from the engine, by the ordinal of the engine's START beats
  int in_corrupt_start_at[$];
  int in_corrupt_payload_at[$];
  int in_blind_naks = 0;
  int in_target_key = -1;
  int in_target_mode = 0;
  int in_target_count = 0;
  realtime target_starts[$];

  // Faults on beats to the engine, by frame id, first sending only
  int out_corrupt_start_at[$];
  int out_corrupt_payload_at[$];
  int out_k_payload_at[$];
  int out_blind_naks = 0;
  bit out_blind_nak_hold = 1'b0;
  bit out_fake_ack = 1'b0;
  bit restart_now = 1'b0;

  // With this clear, a RESYNC from a later round of the engine is recorded, or starts a
  // handshake while up, only where its echo alone calls for it. The engine must then replace
  // a stale record of its own.
  bit newer_round_rule = 1'b1;
  bit restart_quiet = 1'b0;
  int release_on_stripe = -1;
  realtime released_at = -1.0;

  // Beats toward the engine wait this many beats on the line, and beats from it in_line_delay
  int line_delay = 0;
  int in_line_delay = 0;
  link_beat_t line[$];

  // Both lines at one length. Shortening ours loses the oldest beats, as a line fault would.
  function automatic void set_lines(int beats);
    line_delay = beats;
    in_line_delay = beats;
    while (line.size() > line_delay) begin
      void'(line.pop_front());
    end
  endfunction

  // Our acknowledge held at one value while the engine's frames keep arriving
  bit ack_hold = 1'b0;
  bit ack_release_on_repeat = 1'b0;
  logic [7:0] ack_held = 8'h00;
  bit ack_held_valid = 1'b0;
  int ack_release_after = -1;
  realtime hold_first_start_at = -1.0;
  realtime hold_repeat_at = -1.0;
  longint hold_first_start_beat = -1;
  int ack_window_peak = 0;

  // Statistics
  int engine_naks = 0;
  int engine_nak_beats = 0;
  int replays = 0;
  int timer_replays = 0;
  int restarts = 0;
  int frames_accepted = 0;
  int tx_reset_beats = 0;
  int engine_starts = 0;
  int header_errors = 0;
  int partner_starts = 0;
  int window_peak = 0;
  int starts_repeated = 0;
  realtime our_resync_at = -1.0;
  int up_epoch = 0;
  longint in_count = 0;
  longint out_count = 0;

  // Restart handshake
  bit up = 1'b0;
  bit ever_up = 1'b0;
  bit peer_heard = 1'b0;
  logic [7:0] peer_expected = 8'h00;
  bit echo_confirmed = 1'b0;
  int heard_beats_sent = 0;
  bit owe_reply = 1'b0;
  logic [1:0] round = 2'd0;
  logic [1:0] peer_round = 2'd0;
  realtime restart_at = -1.0;

  // Our own domains in reset
  bit in_reset = 1'b0;
  bit commit_cleared = 1'b0;
  int settle_beats = 0;
  bit frames_lost = 1'b0;
  int power_ons = 0;

  // The engine's frames after our power-on. It sends again every frame it still holds,
  // so a frame delivered before may come once more, and all come in the order in which
  // the engine first sent them.
  int key_ordinal[int];
  int new_frames = 0;
  bit redelivering = 1'b0;
  int redeliver_epoch = 0;
  bit redeliverable[int];
  int redeliver_last = -1;
  int redeliver_next = -1;
  int redelivered = 0;

  // Numbering of the engine's frames
  // A frame sent again with a new number after our power-on counts as sent once. The
  // engine's first RESYNC after the power-on starts the new numbering, since a frame it
  // sends during our reset still has its old number and is renumbered with the rest.
  int numbering = 0;
  bit numbering_due = 1'b0;
  int key_numbering[int];
  logic [7:0] key_seq[int];

  // Receiver of the engine's frames
  logic [7:0] rx_expected = 8'h00;
  logic [7:0] rx_ack = 8'h00;
  bit rx_ack_valid = 1'b0;
  bit rx_nak = 1'b0;
  logic [7:0] rx_commit = 8'hEF;
  bit rx_open = 1'b0;
  bit rx_touched = 1'b0;
  beat_bytes_t rx_header;
  logic [31:0] rx_crc;
  beat_t rx_payload[$];
  int delivery_seq[$];
  int delivery_key[$];
  longint delivery_due[$];

  // The engine's own stream, before any fault of ours
  bit engine_open = 1'b0;
  int engine_tokens = 0;
  int engine_tokens_short = 0;
  int engine_payload_beats = 0;
  int short_cap_idles = 0;
  int dry_outs = 0;
  int delta_dry_outs = 0;
  beat_bytes_t engine_header;
  realtime pause_sent_time = -1.0;
  int key_starts[int];
  bit target_end_pending = 1'b0;
  bit payload_fault_pending = 1'b0;

  // Kinds of the engine's new frames around a go-back
  int order_newest = -1;
  int order_newest_data = -1;
  int order_newest_delta = -1;
  int order_resent = -1;
  realtime start_times[$];
  bit order_lost = 1'b0;
  realtime key_first_at[int];
  int order_checks = 0;
  int order_goback_checks = 0;
  int order_telling = 0;

  // Control fields heard from the engine
  bit engine_pause = 1'b0;
  logic [7:0] engine_credit = 8'd0;

  // Round of the engine's latest RESYNC
  logic [1:0] engine_round = 2'd0;
  int engine_resyncs = 0;

  // Transmitter of our frames
  int seq_base_id = 0;
  logic [7:0] seq_base = 8'h00;
  int tx_base = 0;
  int tx_next = 0;
  int tx_acked = -1;
  int tx_sent_max = -1;
  bit tx_open = 1'b0;
  int tx_id = 0;
  int tx_index = 0;
  logic [31:0] tx_crc;
  int tx_tokens = 0;
  int goback = -1;
  longint progress_at = 0;
  longint replay_at = 0;
  int replay_from = -1;
  int gap_left = 0;
  bit out_payload_fault = 1'b0;
  bit out_k_fault = 1'b0;

  function automatic logic [7:0] seq_of(int id);
    return seq_base + 8'(id - seq_base_id);
  endfunction

  // Frame id of a sequence number, counted from the last committed frame
  function automatic int id_of(logic [7:0] seq);
    logic [7:0] distance;
    distance = seq - seq_of(tx_base - 1);
    return tx_base - 1 + int'(distance);
  endfunction

  function automatic logic [7:0] my_expected();
    return rx_commit + 8'd1;
  endfunction

  // The acknowledge byte is only read with ack_valid, and it names the frame before the
  // expected one, which also gives the window's base when no frame was accepted yet
  function automatic void hold_acks();
    ack_hold = 1'b1;
    ack_held = rx_expected - 8'd1;
    ack_held_valid = rx_ack_valid;
    hold_first_start_at = -1.0;
    hold_repeat_at = -1.0;
    hold_first_start_beat = -1;
    ack_window_peak = 0;
  endfunction

  // Test controls back to their starting values, between the scenarios of one run
  function automatic void controls_reset();
    check_dry_out = 1'b0;
    line_faults = 1'b0;
    credit_out = 8'd32;
    pause_out = 1'b0;
    deliver_delay = 24;
    deliver_hold = 1'b0;
    hold_engine_acks = 1'b0;
    frame_gap = 0;
    in_corrupt_start_at.delete();
    in_corrupt_payload_at.delete();
    in_blind_naks = 0;
    in_target_key = -1;
    in_target_mode = 0;
    in_target_count = 0;
    out_corrupt_start_at.delete();
    out_corrupt_payload_at.delete();
    out_k_payload_at.delete();
    out_blind_naks = 0;
    out_blind_nak_hold = 1'b0;
    release_on_stripe = -1;
    ack_hold = 1'b0;
    ack_release_on_repeat = 1'b0;
    ack_release_after = -1;
  endfunction

  function automatic bit take_ordinal(ref int list[$], input int ordinal);
    foreach (list[i]) begin
      if (list[i] == ordinal) begin
        list.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Restart
  function automatic void enter_restart();
    up = 1'b0;
    peer_heard = 1'b0;
    echo_confirmed = 1'b0;
    heard_beats_sent = 0;
    owe_reply = 1'b0;
    round = round + 2'd1;
    rx_open = 1'b0;
    rx_ack_valid = 1'b0;
    rx_nak = 1'b0;
    delivery_seq.delete();
    delivery_key.delete();
    delivery_due.delete();
    tx_open = 1'b0;
    goback = -1;
    restarts++;
    restart_at = $realtime;
    // A restart flushes frames that never reach us and are then sent for the first time
    // as replays, which would pass for new ones, unless the test took the link down quiet
    order_lost = order_lost || !restart_quiet;
    restart_quiet = 1'b0;
  endfunction

  function automatic void come_up();
    int id;
    up = 1'b1;
    rx_expected = my_expected();
    if (!ever_up) begin
      seq_base_id = tx_base;
      seq_base = peer_expected;
    end else if (frames_lost) begin
      // Our core reset lost the frames that the engine had not delivered, and new frames
      // take their places from the engine's expected number
      id = id_of(peer_expected);
      if (checks_on && id != partner_frames_delivered) begin
        fail($sformatf("engine announced expected %0d (frame %0d) after delivering %0d frames",
                       peer_expected, id, partner_frames_delivered));
      end
      while (partner_frame.size() > partner_frames_delivered) begin
        void'(partner_frame.pop_back());
        void'(partner_frame_offset.pop_back());
      end
      tx_base = partner_frames_delivered;
      seq_base_id = tx_base;
      seq_base = peer_expected;
    end else begin
      id = id_of(peer_expected);
      if (id >= tx_base && id <= tx_sent_max + 1) begin
        if (checks_on && id != partner_frames_delivered && id <= partner_frame.size()) begin
          fail($sformatf("engine announced expected %0d (frame %0d) after delivering %0d frames",
                         peer_expected, id, partner_frames_delivered));
        end
        tx_base = id;
      end else begin
        if (checks_on) begin
          fail($sformatf("engine announced expected %0d, outside the uncommitted frames", peer_expected));
        end
        seq_base_id = tx_base;
        seq_base = peer_expected;
      end
    end
    tx_next = tx_base;
    tx_acked = tx_base - 1;
    tx_sent_max = tx_base - 1;
    progress_at = out_count;
    engine_open = 1'b0;
    ever_up = 1'b1;
    frames_lost = 1'b0;
    up_epoch = epoch;
  endfunction

  function automatic void try_up();
    if (!up && !in_reset && settle_beats == 0 && peer_heard && echo_confirmed && heard_beats_sent >= 4) begin
      come_up();
    end
  endfunction

  function automatic void hear_resync(beat_bytes_t bytes);
    bit heard;
    bit peer_up;
    bit newer;
    bit counts;
    logic [1:0] echo_round;
    heard = bytes[3][FLAG_HEARD];
    peer_up = bytes[3][FLAG_UP];
    echo_round = bytes[9][1:0];
    // Beats arrive in order and the expected number is fixed for a round, so another round or
    // expected number than the recorded ones is a later restart
    newer = newer_round_rule && peer_heard && (bytes[8][1:0] != peer_round || bytes[6] != peer_expected);
    counts = !heard || echo_round == round || newer;
    if (up) begin
      if (heard && (peer_up || (echo_round == round && !newer))) begin
        owe_reply = !peer_up;
        return;
      end
      enter_restart();
    end
    // A heard=1 RESYNC echoing another round in the recorded round was sent before this restart
    if (!counts) begin
      return;
    end
    // The first RESYNC of a round already carries the final expected number
    if (checks_on && !line_faults && peer_heard && bytes[8][1:0] == peer_round && bytes[6] != peer_expected) begin
      fail($sformatf("engine RESYNC of round %0d announced expected %0d after %0d", peer_round, bytes[6], peer_expected));
    end
    peer_heard = 1'b1;
    peer_expected = bytes[6];
    peer_round = bytes[8][1:0];
    if (heard && echo_round == round && bytes[7] == my_expected()) begin
      echo_confirmed = 1'b1;
    end
    try_up();
  endfunction

  // A power-on clears our commit, so frames that we delivered before may come again. It
  // clears our round too, and the restart that it begins is round 1, as in the engine.
  function automatic void power_on();
    power_ons++;
    numbering_due = 1'b1;
    rx_commit = 8'hFF;
    round = 2'd1;
    redelivering = 1'b1;
    redeliver_epoch = epoch;
    redeliver_next = -1;
    redeliver_last = -1;
    redeliverable.delete();
    foreach (key_ordinal[key]) begin
      if (key_delivered(key)) begin
        redeliverable[key] = 1'b1;
        if (key_ordinal[key] > redeliver_last) begin
          redeliver_last = key_ordinal[key];
        end
      end
    end
  endfunction

  // Our domains' resets. The first beat with any of them low restarts the link, one restart
  // for overlapping resets. The commit is cleared only while the core and tx domains are
  // both in reset.
  function automatic void follow_resets();
    bit any;
    any = !core_rst_n || !tx_rst_n || !rx_rst_n;
    if (any && !in_reset) begin
      in_reset = 1'b1;
      enter_restart();
    end
    if (any) begin
      settle_beats = RESYNC_SETTLE_BEATS;
    end
    if (!core_rst_n) begin
      frames_lost = 1'b1;
    end
    if (!core_rst_n && !tx_rst_n && !commit_cleared) begin
      commit_cleared = 1'b1;
      power_on();
    end
    if (!any && in_reset) begin
      in_reset = 1'b0;
      commit_cleared = 1'b0;
    end
  endfunction

  // Frames delivered after our power-on follow the engine's first-sending order, from a
  // frame no later than the one after the last we had delivered
  function automatic void deliver_in_order(int key);
    int ordinal;
    ordinal = key_ordinal.exists(key) ? key_ordinal[key] : -1;
    if (redeliver_next < 0 && ordinal > redeliver_last + 1) begin
      fail($sformatf("first engine frame delivered after our power-on is %s, which leaves out a frame the engine held",
                     key_name(key)));
    end else if (redeliver_next >= 0 && ordinal != redeliver_next) begin
      fail($sformatf("engine %s delivered after our power-on out of the order in which it was first sent", key_name(key)));
    end
    redeliver_next = ordinal + 1;
    if (redeliverable.exists(key)) begin
      redeliverable.delete(key);
      redelivered++;
    end else begin
      key_deliver(key);
    end
  endfunction

  function automatic int resyncs_on_line();
    int count;
    count = 0;
    foreach (line[i]) begin
      if (link_k_flags(line[i]) == 32'h1 && link_bytes(line[i])[0] == CODE_RESYNC) begin
        count++;
      end
    end
    return count;
  endfunction

  // Control fields from a beat with a good control CRC
  function automatic void take_control(beat_bytes_t bytes);
    logic [7:0] flags;
    int id;
    flags = bytes[3];
    engine_pause = flags[FLAG_PAUSE];
    engine_credit = bytes[4];
    if (bytes[0] == CODE_RESYNC || !up || hold_engine_acks) begin
      return;
    end
    id = id_of(bytes[5]);
    if (id > tx_sent_max) begin
      if (checks_on) fail($sformatf("engine commit %0d beyond the frames sent", bytes[5]));
    end else if (id >= tx_base) begin
      if (checks_on && id >= partner_frames_delivered) begin
        fail($sformatf("engine committed frame %0d before delivering it on m_axis", id));
      end
      tx_base = id + 1;
    end
    if (flags[FLAG_ACK]) begin
      id = id_of(bytes[1]);
      if (id > tx_sent_max) begin
        if (checks_on) fail($sformatf("engine acknowledged %0d, beyond the frames sent", bytes[1]));
      end else if (id > tx_acked) begin
        tx_acked = id;
        progress_at = out_count;
      end
    end
    if (flags[FLAG_NAK]) begin
      engine_nak_beats++;
      id = id_of(bytes[2]);
      if (id > tx_acked && id <= tx_sent_max) begin
        if (!(replay_from == id && out_count - replay_at < longint'(replay_guard))) begin
          goback = id;
          replay_from = id;
          replay_at = out_count;
          engine_naks++;
        end
      end
    end
  endfunction

  // Next frame of each cursor after the newest of its kind, -1 while none is known
  function automatic int next_data_key(int key);
    if (key >= 0 && key % DATA_FRAMES != DATA_FRAMES - 1) begin
      return key + 1;
    end
    for (int segment = (key < 0) ? 0 : key / DATA_FRAMES + 1; segment < segment_command.size(); segment++) begin
      if (!segment_command[segment].parity_only) begin
        return segment * DATA_FRAMES;
      end
    end
    return -1;
  endfunction

  function automatic int next_delta_key(int key);
    int stripe;
    if (key >= 0 && (key - DELTA_KEY_BASE) % DELTA_FRAMES != DELTA_FRAMES - 1) begin
      return key + 1;
    end
    stripe = (key < 0) ? 0 : key_stripe(key) + 1;
    return (stripe < stripe_size.size()) ? DELTA_KEY_BASE + stripe * DELTA_FRAMES : -1;
  endfunction

  // When the scheduler could first take a frame, -1 if not yet. A data frame is offered
  // when its segment starts, and a delta frame once its stripe is closed and the stripe's
  // last data frame has been on the link.
  function automatic realtime offered_at(int key);
    int stripe;
    int last;
    realtime at;
    if (key < 0) begin
      return -1.0;
    end
    if (key < DELTA_KEY_BASE) begin
      return segment_open_at[key / DATA_FRAMES];
    end
    stripe = key_stripe(key);
    if (!stripe_closed[stripe]) begin
      return -1.0;
    end
    at = stripe_close_at[stripe];
    for (int segment = stripe_first_segment[stripe]; segment < stripe_first_segment[stripe] + stripe_size[stripe]; segment++) begin
      if (!segment_command[segment].parity_only) begin
        last = segment * DATA_FRAMES + DATA_FRAMES - 1;
        if (!key_first_at.exists(last)) begin
          return -1.0;
        end
        if (key_first_at[last] > at) begin
          at = key_first_at[last];
        end
      end
    end
    return at;
  endfunction

  // With both cursors offering, a delta frame follows a data frame unless it is of that
  // data frame's own stripe, and a data frame follows a delta frame
  function automatic bit delta_follows(bit newest_delta, int newest_stripe, int delta_key);
    return !newest_delta && key_stripe(delta_key) != newest_stripe;
  endfunction

  // A new frame's kind follows the newest new frame before it, also across a go-back, since
  // frames sent again come from replay rows and not from the cursors. A check is telling when
  // the newest frame is a stripe's last delta frame and the next stripe's deltas are offered,
  // or when the last frame sent again since the newest would call for the other kind.
  function automatic void order_check(int key);
    int data_key;
    int delta_key;
    realtime data_at;
    realtime delta_at;
    realtime limit;
    int stripe;
    bit wanted;
    data_key = next_data_key(order_newest_data);
    delta_key = next_delta_key(order_newest_delta);
    data_at = offered_at(data_key);
    delta_at = offered_at(delta_key);
    limit = start_times[0] - ORDER_MARGIN_NS;
    if (data_at < 0.0 || delta_at < 0.0 || data_at > limit || delta_at > limit) begin
      return;
    end
    order_checks++;
    stripe = key_stripe(order_newest);
    wanted = delta_follows(order_newest >= DELTA_KEY_BASE, stripe, delta_key);
    if (order_resent >= 0) begin
      order_goback_checks++;
    end
    if ((order_newest >= DELTA_KEY_BASE && key_stripe(delta_key) != stripe)
        || (order_resent >= 0 && delta_follows(order_resent >= DELTA_KEY_BASE, stripe, delta_key) != wanted)) begin
      order_telling++;
    end
    if ((key >= DELTA_KEY_BASE) != wanted) begin
      fail($sformatf("engine sent %s after its newest frame %s, but %s was due%s", key_name(key), key_name(order_newest),
                     key_name(wanted ? delta_key : data_key),
                     (order_resent >= 0) ? $sformatf(" (go-back, last frame sent again: %s)", key_name(order_resent)) : ""));
    end
  endfunction

  function automatic void order_new(int key);
    key_first_at[key] = $realtime;
    if (checks_on && !line_faults && !order_lost && order_newest >= 0 && start_times.size() > ORDER_LOOKBACK) begin
      order_check(key);
    end
    order_newest = key;
    if (key >= DELTA_KEY_BASE) begin
      order_newest_delta = key;
    end else begin
      order_newest_data = key;
    end
    order_resent = -1;
  endfunction

  // Format, pacing, pause and dry-out of the engine's beats as sent
  function automatic void check_engine_beat(link_beat_t beat);
    logic [31:0] k;
    beat_bytes_t bytes;
    bit zero_tail;
    logic [7:0] past_commit;
    logic [7:0] past_ack;
    k = link_k_flags(beat);
    bytes = link_bytes(beat);
    if (k == 32'h0) begin
      if (!engine_open && !line_faults) fail("engine payload beat outside a frame");
      if (!pace_allows(engine_tokens)) fail($sformatf("engine payload beat with %0d tokens stored", engine_tokens));
      if (pause_out && pause_sent_time >= 0.0 && $realtime - pause_sent_time > PAUSE_SLACK_NS + BEAT_NS * (line_delay + in_line_delay)) begin
        fail("engine payload beat while paused");
      end
      engine_payload_beats++;
    end else if (k != 32'h1) begin
      if (!line_faults) fail($sformatf("engine beat with K flags %08h", k));
    end else if (!control_crc_good(beat)) begin
      fail("engine beat with a bad control CRC");
    end else if (!(bytes[0] inside {CODE_IDLE, CODE_START, CODE_END, CODE_RESYNC})) begin
      fail($sformatf("engine beat with K code %02h and a good control CRC: %h", bytes[0], beat));
    end else begin
      zero_tail = 1'b1;
      for (int b = 24; b < 32; b++) begin
        zero_tail = zero_tail & (bytes[b] == 8'h00);
      end
      if ({bytes[8][7:2], bytes[9][7:2], bytes[10], bytes[11]} != 28'h0 || !zero_tail || bytes[3][7:5] != 3'h0
          || (bytes[0] != CODE_RESYNC && ({bytes[8][1:0], bytes[9][1:0]} != 4'h0 || bytes[3][FLAG_UP]))) begin
        fail("engine non-payload beat with reserved bytes set");
      end
      case (bytes[0])
        CODE_START: begin
          engine_open = 1'b1;
          engine_header = bytes;
          engine_payload_beats = 0;
          // Distances are taken modulo 256 before they are compared
          past_commit = bytes[16] - rx_commit;
          past_ack = bytes[16] - ack_held;
          if (up && !line_faults && past_commit < 8'd128) begin
            if (int'(past_commit) > window_peak) begin
              window_peak = int'(past_commit);
            end
            if (int'(past_commit) > ((credit_out > 8'(WINDOW_LIMIT)) ? WINDOW_LIMIT : int'(credit_out))) begin
              fail($sformatf("engine frame %0d beyond the window (commit %0d, credit %0d)",
                             bytes[16], rx_commit, credit_out));
            end
          end
          if (up && !line_faults && ack_hold && past_ack < 8'd128) begin
            if (int'(past_ack) > ack_window_peak) begin
              ack_window_peak = int'(past_ack);
            end
          end
        end
        CODE_END: begin
          if (!engine_open && !line_faults) fail("engine END outside a frame");
          if ({bytes[20], bytes[21], bytes[22], bytes[23]} != 32'h0) fail("engine END bytes 20 to 23 set");
          engine_open = 1'b0;
        end
        CODE_IDLE: begin
          if (engine_open && check_dry_out && pace_allows(engine_tokens) && !pause_out) begin
            if (!pace_allows(engine_tokens_short)) begin
              if (short_cap_idles == 0) begin
                fail($sformatf("engine bucket saturates below the cap of %0d (IDLE inside a frame with %0d tokens stored)",
                               PACE_CAP, engine_tokens));
              end
              short_cap_idles++;
            end else begin
              dry_outs++;
              if (engine_header[17] == 8'd1) delta_dry_outs++;
              if (dry_outs <= 5) fail($sformatf("engine ran dry inside %s frame %0d (tag %02h%02h index %0d, beat %0d): IDLE with %0d tokens available",
                             engine_header[17] ? "delta" : "data", engine_header[16], engine_header[19], engine_header[18],
                             engine_header[21][3:0], engine_payload_beats, engine_tokens + PACE_GAIN));
            end
          end
          if (bytes[6] != 8'h00 || bytes[7] != 8'h00) fail("engine IDLE with RESYNC fields");
        end
        CODE_RESYNC: begin
          engine_open = 1'b0;
          if (bytes[3][FLAG_NAK] || bytes[3][FLAG_ACK]) fail("engine RESYNC with ack_valid or nak_valid");
          // An answer with the up flag only follows a RESYNC of ours
          if (bytes[3][FLAG_UP] && !line_faults
              && (our_resync_at < 0.0 || $realtime - our_resync_at > REPLY_SLACK_NS + BEAT_NS * (line_delay + in_line_delay))) begin
            fail($sformatf("engine RESYNC with the up flag %0.0f ns after our last RESYNC", $realtime - our_resync_at));
          end
        end
        default: fail($sformatf("engine K code %02h", bytes[0]));
      endcase
    end
  endfunction

  // The engine's bucket, and a second one saturating a token lower to name a short cap
  function automatic void pace_engine(link_beat_t beat);
    bit payload;
    payload = (link_k_flags(beat) == 32'h0);
    engine_tokens = pace_next(engine_tokens, payload, PACE_CAP);
    engine_tokens_short = pace_next(engine_tokens_short, payload, PACE_CAP - 1);
  endfunction

  // Engine tx reset edges, counted in captured beats
  // The engine's tx domain enters reset at the second or third tx_clk edge after tx_rst_n
  // falls and leaves it at the fifth after it rises. The PHY captures at each edge the beat
  // formed at the edge before, so a beat captured up to the third edge after the fall may
  // still be formed normally, and every beat captured from the fourth edge after the fall
  // to the fifth after the rise is all zero.
  localparam int ENGINE_TX_ENTER_EDGES = 3;
  localparam int ENGINE_TX_LEAVE_EDGES = 5;
  longint engine_zero_first = 1;
  longint engine_zero_last = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic longint beats_captured();
    return in_count + longint'(link_channel_pkg::to_partner.size());
  endfunction

  function automatic void engine_tx_reset_asserted();
    engine_tx_reset = 1'b1;
    engine_zero_first = beats_captured() + ENGINE_TX_ENTER_EDGES + 1;
  endfunction

  function automatic void engine_tx_reset_released();
    engine_tx_reset = 1'b0;
    engine_zero_last = beats_captured() + ENGINE_TX_LEAVE_EDGES;
  endfunction

  function automatic bit engine_zero_due();
    return in_count >= engine_zero_first && (engine_tx_reset || in_count <= engine_zero_last);
  endfunction

  // Nothing may leave the engine while its tx domain is in reset
  function automatic void tx_reset_beat(link_beat_t beat);
    beat_bytes_t bytes;
    bytes = link_bytes(beat);
    engine_tokens = 0;
    engine_tokens_short = 0;
    engine_open = 1'b0;
    if (checks_on && beat != '0) begin
      tx_reset_beats++;
      if (tx_reset_beats == 1) begin
        fail($sformatf("engine beat not all zero during its tx reset (K flags %08h, code %02h%s): %h", link_k_flags(beat),
                       bytes[0], control_crc_good(beat) ? ", good control CRC" : "", beat));
      end
    end
    if (rx_open) begin
      frame_broken(1'b1, "tx reset");
    end
  endfunction

  // Our faults on the engine's beats
  function automatic link_beat_t fault_in(link_beat_t beat);
    link_beat_t result;
    logic [31:0] k;
    beat_bytes_t bytes;
    string reason;
    int key;
    bit first_time;
    result = beat;
    k = link_k_flags(beat);
    bytes = link_bytes(beat);
    if (k == 32'h1 && control_crc_good(beat)) begin
      if (bytes[0] == CODE_RESYNC) begin
        engine_round = bytes[8][1:0];
        engine_resyncs++;
      end
      if (bytes[0] == CODE_RESYNC && numbering_due) begin
        numbering++;
        numbering_due = 1'b0;
      end
      if (bytes[0] == CODE_START) begin
        engine_starts++;
        start_times.push_back($realtime);
        if (start_times.size() > ORDER_LOOKBACK + 1) begin
          void'(start_times.pop_front());
        end
        key = header_key(bytes, reason);
        first_time = 1'b0;
        if (key >= 0) begin
          if (key == in_target_key) begin
            target_starts.push_back($realtime);
          end
          if (key_starts.exists(key)) begin
            key_starts[key]++;
            starts_repeated++;
            if (key_numbering[key] == numbering || bytes[16] == key_seq[key]) begin
              stripe_sent_twice[key_stripe(key)] = 1'b1;
            end
            if (ack_hold && hold_repeat_at < 0.0) begin
              hold_repeat_at = $realtime;
              ack_hold = !ack_release_on_repeat;
            end
            order_resent = key;
          end else begin
            key_starts[key] = 1;
            first_time = 1'b1;
            key_ordinal[key] = new_frames;
            new_frames++;
            order_new(key);
            if (ack_hold && hold_first_start_at < 0.0) begin
              hold_first_start_at = $realtime;
              hold_first_start_beat = out_count;
            end
          end
          key_numbering[key] = numbering;
          key_seq[key] = bytes[16];
          if (release_on_stripe >= 0 && bytes[17] == 8'd1 && key_stripe(key) == release_on_stripe) begin
            out_blind_nak_hold = 1'b0;
            release_on_stripe = -1;
            released_at = $realtime;
          end
        end
        if (take_ordinal(in_corrupt_start_at, engine_starts) || (first_time && key == in_target_key && in_target_mode == 2)) begin
          result[0] = ~result[0];
        end
        if (first_time && key == in_target_key && in_target_mode == 1) begin
          target_end_pending = 1'b1;
        end
        if (key == in_target_key && in_target_mode == 3 && in_target_count > 0) begin
          target_end_pending = 1'b1;
          in_target_count--;
        end
        if (take_ordinal(in_corrupt_payload_at, engine_starts)) begin
          payload_fault_pending = 1'b1;
        end
      end else if (bytes[0] == CODE_END && target_end_pending) begin
        result[9*16] = ~result[9*16];
        target_end_pending = 1'b0;
      end else if (bytes[3][FLAG_NAK] && in_blind_naks > 0) begin
        result[9*13] = ~result[9*13];
        in_blind_naks--;
      end
    end else if (k == 32'h0 && payload_fault_pending) begin
      result[9*5 + 3] = ~result[9*5 + 3];
      payload_fault_pending = 1'b0;
    end
    return result;
  endfunction

  function automatic void frame_broken(bit hit, string why);
    if (checks_on && !hit && !rx_touched && !line_faults) begin
      fail($sformatf("engine frame %0d broken without a line fault: %s", rx_header[16], why));
    end
    rx_open = 1'b0;
    rx_nak = 1'b1;
  endfunction

  function automatic void frame_end(beat_bytes_t bytes, bit hit);
    logic [31:0] crc_field;
    string reason;
    int key;
    beat_t expected;
    crc_field = {bytes[19], bytes[18], bytes[17], bytes[16]};
    rx_open = 1'b0;
    if (crc_field != rx_crc || rx_payload.size() != int'(rx_header[22])) begin
      rx_nak = 1'b1;
      if (checks_on && !hit && !rx_touched && !line_faults) begin
        fail($sformatf("engine frame %0d with %0d beats and a bad CRC", rx_header[16], rx_payload.size()));
      end
      return;
    end
    key = header_key(rx_header, reason);
    if (checks_on) begin
      if (reason != "") begin
        header_errors++;
        if (header_errors <= 3) fail($sformatf("engine frame %0d header: %s", rx_header[16], reason));
      end
      if (key >= 0) begin
        for (int i = 0; i < rx_payload.size(); i++) begin
          expected = frame_expected_beat(key, i);
          if (rx_payload[i] != expected) begin
            fail($sformatf("engine %s (seq %0d) beat %0d differs: got %h expected %h", key_name(key),
                           rx_header[16], i, rx_payload[i][63:0], expected[63:0]));
            break;
          end
        end
        if (stripe_epoch[key_stripe(key)] < up_epoch) begin
          fail($sformatf("engine sent %s, lost in a core reset, after the restart", key_name(key)));
        end
      end
    end
    rx_ack = rx_expected;
    rx_ack_valid = 1'b1;
    rx_expected = rx_expected + 8'd1;
    rx_nak = 1'b0;
    frames_accepted++;
    delivery_seq.push_back(int'(rx_ack));
    delivery_key.push_back(key);
    delivery_due.push_back(in_count + longint'(deliver_delay));
  endfunction

  // Receiver rules on the beat as it arrived
  function automatic void receive(link_beat_t beat, bit hit);
    logic [31:0] k;
    beat_bytes_t bytes;
    k = link_k_flags(beat);
    bytes = link_bytes(beat);
    if (k == 32'h0) begin
      if (rx_open) begin
        rx_payload.push_back(payload_of(beat));
        rx_crc = crc_beat(rx_crc, payload_of(beat));
        rx_touched = rx_touched | hit;
      end
      return;
    end
    if (k != 32'h1 || !control_crc_good(beat)) begin
      if (rx_open) frame_broken(hit, "bad beat inside the frame");
      return;
    end
    take_control(bytes);
    case (bytes[0])
      CODE_START: begin
        if (rx_open) begin
          rx_touched = 1'b1;
          frame_broken(hit, "START inside the frame");
        end
        if (up) begin
          if (bytes[16] == rx_expected) begin
            rx_open = 1'b1;
            rx_touched = hit;
            rx_header = bytes;
            rx_payload.delete();
            rx_crc = 32'hFFFF_FFFF;
            for (int b = 16; b < 24; b++) begin
              rx_crc = crc_byte(rx_crc, bytes[b]);
            end
          end else if ((bytes[16] - rx_expected) < 8'd128) begin
            rx_nak = 1'b1;
          end
        end
      end
      CODE_END: begin
        if (rx_open) frame_end(bytes, hit);
      end
      CODE_IDLE: begin
      end
      CODE_RESYNC: begin
        rx_open = 1'b0;
        hear_resync(bytes);
      end
      default: begin
        if (rx_open) frame_broken(hit, "unknown K code");
      end
    endcase
  endfunction

  // Control beat of ours
  function automatic link_beat_t our_control(logic [7:0] code, beat_bytes_t header);
    beat_bytes_t bytes;
    link_beat_t beat;
    bit resync;
    resync = (code == CODE_RESYNC);
    if (resync) begin
      our_resync_at = $realtime;
    end
    bytes = header;
    bytes[0] = code;
    bytes[1] = ack_hold ? ack_held : rx_ack;
    bytes[2] = rx_nak ? rx_expected : 8'h00;
    bytes[3] = {3'h0, resync && up, (ack_hold ? ack_held_valid : rx_ack_valid) && !resync, resync && peer_heard, pause_out,
                rx_nak && !resync};
    bytes[4] = credit_out;
    bytes[5] = rx_commit;
    bytes[6] = resync ? my_expected() : 8'h00;
    bytes[7] = (resync && peer_heard) ? peer_expected : 8'h00;
    bytes[8] = resync ? {6'h00, round} : 8'h00;
    bytes[9] = (resync && peer_heard) ? {6'h00, peer_round} : 8'h00;
    for (int b = 10; b < 12; b++) begin
      bytes[b] = 8'h00;
    end
    beat = control_beat(bytes);
    if (bytes[3][FLAG_NAK] && (out_blind_naks > 0 || out_blind_nak_hold)) begin
      beat[9*13] = ~beat[9*13];
      if (out_blind_naks > 0) out_blind_naks--;
    end else if (code == CODE_IDLE && out_fake_ack) begin
      beat[9*1 +: 8] = rx_ack + 8'd10;
      beat[9*5 +: 8] = rx_commit + 8'd10;
      beat[9*3 +: 8] = bytes[3] | 8'h08;
      out_fake_ack = 1'b0;
    end else if (pause_out && pause_sent_time < 0.0) begin
      pause_sent_time = $realtime;
    end
    if (!pause_out) begin
      pause_sent_time = -1.0;
    end
    return beat;
  endfunction

  function automatic bit can_start();
    logic [7:0] distance;
    if (tx_next >= partner_frame.size() && partner_frame.size() < frames_wanted) begin
      void'(partner_frame_new());
    end
    if (tx_next >= partner_frame.size()) begin
      return 1'b0;
    end
    distance = seq_of(tx_next) - seq_of(tx_base - 1);
    return distance >= 8'd1 && distance <= engine_credit;
  endfunction

  // One beat to the engine
  function automatic link_beat_t partner_beat();
    beat_bytes_t header;
    link_beat_t beat;
    partner_header_t frame;
    beat_t data;
    bit payload;
    out_count++;
    header = '0;
    payload = 1'b0;

    // Our domains in reset or settling after it
    if (in_reset || settle_beats > 0) begin
      if (!in_reset) begin
        settle_beats--;
      end
      tx_open = 1'b0;
      if (!tx_rst_n) begin
        tx_tokens = 0;
        return '0;
      end
      tx_tokens = pace_next(tx_tokens, 1'b0, PACE_CAP);
      return our_control(CODE_IDLE, header);
    end

    if (restart_now && up) begin
      enter_restart();
      restart_now = 1'b0;
    end
    if (ack_hold && ack_release_after >= 0 && hold_first_start_beat >= 0
        && out_count - hold_first_start_beat >= longint'(ack_release_after)) begin
      ack_hold = 1'b0;
    end
    if (up && !tx_open && goback < 0 && tx_sent_max > tx_acked && !engine_pause
        && out_count - progress_at > longint'(replay_timeout)) begin
      goback = tx_acked + 1;
      progress_at = out_count;
      timer_replays++;
    end
    if (!up) begin
      beat = our_control(CODE_RESYNC, header);
      if (peer_heard) begin
        heard_beats_sent++;
        try_up();
      end
    end else if (owe_reply && !tx_open) begin
      beat = our_control(CODE_RESYNC, header);
      owe_reply = 1'b0;
    end else if (tx_open) begin
      frame = partner_frame[tx_id];
      if (tx_index < int'(frame.beats)) begin
        if (!engine_pause && pace_allows(tx_tokens)) begin
          data = partner_payload[partner_frame_offset[tx_id] + tx_index];
          tx_crc = crc_beat(tx_crc, data);
          beat = payload_beat(data);
          if (out_payload_fault && tx_index == 7) begin
            beat[9*4] = ~beat[9*4];
            out_payload_fault = 1'b0;
          end
          if (out_k_fault && tx_index == 9) begin
            beat[9*6 + 8] = 1'b1;
            out_k_fault = 1'b0;
          end
          tx_index++;
          payload = 1'b1;
        end else begin
          beat = our_control(CODE_IDLE, header);
        end
      end else begin
        for (int b = 0; b < 4; b++) begin
          header[16 + b] = tx_crc[8*b +: 8];
        end
        beat = our_control(CODE_END, header);
        tx_open = 1'b0;
        gap_left = frame_gap;
      end
    end else begin
      if (goback >= 0) begin
        tx_next = goback;
        goback = -1;
        replays++;
      end
      if (gap_left > 0) begin
        gap_left--;
        beat = our_control(CODE_IDLE, header);
      end else if (can_start()) begin
        frame = partner_frame[tx_next];
        header[16] = seq_of(tx_next);
        header[17] = {7'h00, frame.kind};
        header[18] = frame.tag[7:0];
        header[19] = frame.tag[15:8];
        header[20] = frame.stripe;
        header[21] = {1'b0, frame.source, frame.index};
        header[22] = frame.beats;
        header[23] = 8'h00;
        tx_crc = 32'hFFFF_FFFF;
        for (int b = 16; b < 24; b++) begin
          tx_crc = crc_byte(tx_crc, header[b]);
        end
        beat = our_control(CODE_START, header);
        partner_starts++;
        if (tx_next > tx_sent_max) begin
          if (take_ordinal(out_corrupt_start_at, tx_next)) begin
            beat[0] = ~beat[0];
          end
          out_payload_fault = take_ordinal(out_corrupt_payload_at, tx_next);
          out_k_fault = take_ordinal(out_k_payload_at, tx_next);
        end
        tx_open = 1'b1;
        tx_id = tx_next;
        tx_index = 0;
        if (tx_next > tx_sent_max) begin
          tx_sent_max = tx_next;
        end
        tx_next++;
      end else begin
        beat = our_control(CODE_IDLE, header);
      end
    end
    tx_tokens = pace_next(tx_tokens, payload, PACE_CAP);
    return beat;
  endfunction

  // Deliveries on our own m_axis, and the commits that follow
  function automatic void deliver();
    if (deliver_hold || !core_rst_n || delivery_due.size() == 0) begin
      return;
    end
    if (delivery_due[0] <= in_count) begin
      rx_commit = 8'(delivery_seq[0]);
      if (checks_on && delivery_key[0] >= 0) begin
        if (redelivering && redeliver_epoch == epoch) begin
          deliver_in_order(delivery_key[0]);
        end else begin
          key_deliver(delivery_key[0]);
        end
      end
      void'(delivery_seq.pop_front());
      void'(delivery_key.pop_front());
      void'(delivery_due.pop_front());
    end
  endfunction

  // Engine beats on tx_clk
  always @(posedge link_channel_pkg::tx_clock) begin
    link_beat_t original;
    link_beat_t faulted;
    while (link_channel_pkg::to_partner.size() > in_line_delay) begin
      original = link_channel_pkg::to_partner.pop_front();
      in_count++;
      follow_resets();
      // The engine sends all-zero beats during a tx reset and until its first beat after it.
      // A zero beat after tx_rst_n falls is taken as the reset's even before the third edge,
      // since the tx domain may take the reset at the second.
      if (engine_zero_due() || ((engine_tx_reset || engine_quiet) && original == '0)) begin
        engine_quiet = 1'b1;
        tx_reset_beat(original);
      end else begin
        engine_quiet = 1'b0;
        if (checks_on) begin
          check_engine_beat(original);
        end
        pace_engine(original);
        faulted = fault_in(original);
        if (rx_rst_n) begin
          receive(faulted, faulted != original);
        end
      end
    end
  end

  // Our beats on rx_clk, through the line
  always @(posedge link_channel_pkg::rx_clock) begin
    follow_resets();
    line.push_back(partner_beat());
    if (line.size() > line_delay) begin
      link_channel_pkg::to_engine.push_back(line.pop_front());
    end else begin
      link_channel_pkg::to_engine.push_back('0);
    end
    deliver();
  end

endmodule
