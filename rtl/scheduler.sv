// Scheduler: sequence numbers, frame descriptors and lane reads for the link
//
// New frames come from two cursors. The data cursor walks the data frames of the segments
// in arrival order, and the delta cursor walks the delta frames of complete stripes in
// stripe order, entering a stripe only after the data cursor has left it. When both have a
// frame, we alternate, so the lanes fill the lane FIFO with the next delta frame while a
// data frame is on the link. After a go-back (NAK, replay timer or link restart) the frames
// from the go-back point up to the newest are rebuilt from the banks using their replay
// table rows.
module scheduler
  import mirror_engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [15:0]                  replay_timeout,

  // Segments from ingest
  input  logic                         segment_start,
  input  logic [BANK_BITS-1:0]         segment_bank,
  input  logic [SLOT_BITS-1:0]         segment_slot,
  input  logic [7:0]                   segment_q,
  input  logic [7:0]                   segment_r,
  input  logic [2:0]                   segment_source,
  input  logic                         segment_parity_only,
  input  logic                         segment_last,
  input  logic                         segment_live,
  input  logic                         segment_written,
  input  logic [BANK_BITS-1:0]         segment_written_bank,
  output logic [SOURCES-1:0]           free_any,
  output logic [SOURCES*SLOT_BITS-1:0] free_slot,
  output logic                         lane_read_next,
  input  logic                         ingest_pushing,
  input  logic                         write_pending,

  // Completion tracker
  input  logic [4:0]                   tracker_index,
  output logic [4:0]                   tag_index,
  input  logic [TAG_BITS-1:0]          tag,
  output logic                         release_valid,
  output logic                         release_status,

  // Lane requests and responses
  output logic                         read,
  output logic                         read_pass,
  output logic                         read_set,
  output logic [BANK_BITS-1:0]         read_bank,
  output logic [SOURCES*SLOT_BITS-1:0] read_slots,
  output logic [WORD_BITS-1:0]         read_word,
  output logic                         coef_load,
  output logic                         coef_set,
  output logic [BANK_BITS-1:0]         coef_source,
  output logic                         coef_used,
  output logic [7:0]                   coef_q,
  output logic [7:0]                   coef_r,
  input  logic                         lane_push,

  // Link
  input  logic                         link_up,
  input  logic                         resume_valid,
  input  logic [SEQ_BITS-1:0]          resume_seq,
  input  logic                         ack_valid,
  input  logic [SEQ_BITS-1:0]          ack_seq,
  input  logic                         nak_valid,
  input  logic [SEQ_BITS-1:0]          nak_seq,
  input  logic                         commit_valid,
  input  logic [SEQ_BITS-1:0]          commit_seq,
  input  logic [7:0]                   credit,
  input  logic                         transmit_stalled,
  input  logic [5:0]                   lane_free,
  output logic                         desc_valid,
  input  logic                         desc_ready,
  output logic [SEQ_BITS-1:0]          desc_seq,
  output logic                         desc_kind,
  output logic                         desc_from_lanes,
  output logic [5:0]                   desc_beats,
  output logic [TAG_BITS-1:0]          desc_tag,
  output logic [7:0]                   desc_stripe,
  output logic [3:0]                   desc_index,
  output logic [2:0]                   desc_source,
  output logic                         core_quiet,

  // Counter events
  output logic                         replay_event,
  output logic                         timeout_event
);

  localparam logic [3:0] LAST_DATA_FRAME = 4'(DATA_FRAMES_PER_SEGMENT - 1);
  localparam logic [3:0] LAST_DELTA_FRAME = 4'(DELTA_FRAMES_PER_STRIPE - 1);
  localparam logic [BANK_BITS-1:0] LAST_BANK = BANK_BITS'(SOURCES - 1);
  localparam logic [SEQ_BITS-1:0] WINDOW_MAX = 8'd32;

  // Frame issue steps
  typedef enum logic [1:0] {
    SELECT,
    CHECK,
    PUSH
  } issue_state_t;

  issue_state_t state;

  // Sequence state
  logic                known;
  logic                running;
  logic [SEQ_BITS-1:0] next_seq;
  logic [SEQ_BITS-1:0] new_seq;
  logic [SEQ_BITS-1:0] ack_point;
  logic [SEQ_BITS-1:0] ack_target;
  logic [SEQ_BITS-1:0] commit_point;
  logic [SEQ_BITS-1:0] commit_target;

  // Frame numbers
  // Replay rows and the stripe table's last-frame marks keep the number a frame was first
  // sent with, which is its sequence number plus number_offset, so a renumbering moves
  // only the offset. Frames from fresh_seq on have not been sent since the partner last
  // lost its commit, so sending them is not a replay.
  logic [SEQ_BITS-1:0] number_offset;
  logic [SEQ_BITS-1:0] next_number;
  logic [SEQ_BITS-1:0] commit_number;
  logic [SEQ_BITS-1:0] fresh_seq;
  logic [SEQ_BITS-1:0] fresh_distance;
  logic                resent;

  assign next_number = next_seq + number_offset;
  assign commit_number = commit_point + number_offset;
  assign fresh_distance = next_seq - fresh_seq;
  assign resent = fresh_distance[SEQ_BITS-1];

  // Frame being issued
  logic                 frame_new;
  logic [SLOT_BITS-1:0] frame_entry;
  logic                 frame_kind;
  logic [3:0]           frame_index;
  logic [BANK_BITS-1:0] frame_bank;
  logic                 frame_set;

  // Cursors for new frames
  // The stripe pointers carry a wrap bit, so a full ring is told from an empty one.
  logic [SLOT_BITS:0]   open_pointer;
  logic [SLOT_BITS:0]   data_pointer;
  logic [BANK_BITS-1:0] data_bank;
  logic [3:0]           data_index;
  logic [SLOT_BITS:0]   delta_pointer;
  logic [3:0]           delta_index;
  logic                 last_new_delta;
  logic [SLOT_BITS-1:0] last_new_entry;

  // Stripe table
  logic                         entry_closed;
  logic                         entry_complete;
  logic [SOURCES-1:0]           entry_used;
  logic [SOURCES*3-1:0]         entry_written;
  logic [SOURCES-1:0]           entry_live;
  logic [SOURCES-1:0]           entry_data;
  logic [SOURCES*3-1:0]         entry_sources;
  logic [4:0]                   entry_tag_index;
  logic [7:0]                   entry_number;
  logic [SLOT_BITS-1:0]         lookup_entry;
  logic                         delta_complete;
  logic [SLOT_BITS-1:0]         reader_entry;
  logic [BANK_BITS-1:0]         reader_source;
  logic [SOURCES*SLOT_BITS-1:0] reader_slots;
  logic                         reader_used;
  logic [7:0]                   reader_q;
  logic [7:0]                   reader_r;
  logic                         mark_replayed;
  logic                         mark_last;
  logic [SLOT_BITS-1:0]         release_entry;

  assign lookup_entry = (state == SELECT) ? data_pointer[SLOT_BITS-1:0] : frame_entry;

  stripe_table u_stripe_table (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .segment_start        (segment_start),
    .segment_bank         (segment_bank),
    .segment_slot         (segment_slot),
    .segment_q            (segment_q),
    .segment_r            (segment_r),
    .segment_source       (segment_source),
    .segment_parity_only  (segment_parity_only),
    .segment_last         (segment_last),
    .segment_live         (segment_live),
    .tracker_index        (tracker_index),
    .segment_written      (segment_written),
    .segment_written_bank (segment_written_bank),
    .link_up              (link_up),
    .free_any             (free_any),
    .free_slot            (free_slot),
    .issue_entry          (lookup_entry),
    .issue_closed         (entry_closed),
    .issue_complete       (entry_complete),
    .issue_used           (entry_used),
    .issue_written        (entry_written),
    .issue_live           (entry_live),
    .issue_data           (entry_data),
    .issue_sources        (entry_sources),
    .issue_tag_index      (entry_tag_index),
    .issue_number         (entry_number),
    .delta_entry          (delta_pointer[SLOT_BITS-1:0]),
    .delta_complete       (delta_complete),
    .reader_entry         (reader_entry),
    .reader_source        (reader_source),
    .reader_slots         (reader_slots),
    .reader_used          (reader_used),
    .reader_q             (reader_q),
    .reader_r             (reader_r),
    .mark_replayed        (mark_replayed),
    .mark_replayed_entry  (frame_entry),
    .mark_last            (mark_last),
    .mark_last_entry      (frame_entry),
    .mark_last_seq        (next_number),
    .commit_seq           (commit_number),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .release_status       (release_status)
  );

  // Replay table
  logic                 fire;
  logic                 record;
  logic [SLOT_BITS-1:0] replay_entry;
  logic                 replay_kind;
  logic [3:0]           replay_index;
  logic [BANK_BITS-1:0] replay_bank;

  assign fire = desc_valid && desc_ready;
  assign record = fire && frame_new;
  assign mark_replayed = fire && resent;
  assign mark_last = record && frame_kind && (frame_index == LAST_DELTA_FRAME);

  replay_table u_replay_table (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .write       (record),
    .write_row   (next_number[4:0]),
    .write_entry (frame_entry),
    .write_kind  (frame_kind),
    .write_index (frame_index),
    .write_bank  (frame_bank),
    .read_row    (next_number[4:0]),
    .read_entry  (replay_entry),
    .read_kind   (replay_kind),
    .read_index  (replay_index),
    .read_bank   (replay_bank)
  );

  // Lane reader
  logic                job_push;
  logic                job_set;
  logic                job_space;
  logic                reader_idle;
  logic                load_push;
  logic                load_set;
  logic [SEQ_BITS-1:0] ack_next;
  logic                ack_busy;

  assign job_push = load_push || (fire && desc_from_lanes);
  assign job_set = load_push ? load_set : frame_set;
  assign ack_next = ack_point + 8'd1;

  lane_reader u_lane_reader (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (!link_up),
    .job_push      (job_push),
    .job_load      (load_push),
    .job_pass      (frame_kind),
    .job_entry     (frame_entry),
    .job_set       (job_set),
    .job_bank      (frame_bank),
    .job_index     (frame_index),
    .job_seq       (next_seq),
    .job_space     (job_space),
    .check_seq     (ack_next),
    .check_busy    (ack_busy),
    .lookup_entry  (reader_entry),
    .lookup_source (reader_source),
    .lookup_slots  (reader_slots),
    .lookup_used   (reader_used),
    .lookup_q      (reader_q),
    .lookup_r      (reader_r),
    .lane_free     (lane_free),
    .lane_push     (lane_push),
    .write_pending (write_pending),
    .read_next     (lane_read_next),
    .read          (read),
    .read_pass     (read_pass),
    .read_set      (read_set),
    .read_bank     (read_bank),
    .read_slots    (read_slots),
    .read_word     (read_word),
    .coef_load     (coef_load),
    .coef_set      (coef_set),
    .coef_source   (coef_source),
    .coef_used     (coef_used),
    .coef_q        (coef_q),
    .coef_r        (coef_r),
    .idle          (reader_idle)
  );

  // Acknowledge, commit and negative acknowledge
  // Each is taken only if it points into the frames sent since the last one. The
  // acknowledge moves up one frame a cycle, and only past a frame whose lane reads
  // have all left the lane, so its slots and rows outlive every read of it. The commit
  // never passes the acknowledge.
  logic [SEQ_BITS-1:0] ack_offset;
  logic [SEQ_BITS-1:0] ack_span;
  logic [SEQ_BITS-1:0] commit_offset;
  logic [SEQ_BITS-1:0] commit_span;
  logic [SEQ_BITS-1:0] commit_lead;
  logic [SEQ_BITS-1:0] ack_lead;
  logic [SEQ_BITS-1:0] nak_offset;
  logic                ack_take;
  logic                ack_step;
  logic                hand_busy;
  logic                commit_take;
  logic                nak_take;
  logic                nak_repeat;

  assign ack_offset = ack_seq - ack_point;
  assign ack_span = new_seq - ack_point;
  assign commit_offset = commit_seq - commit_point;
  assign commit_span = new_seq - commit_point;
  assign commit_lead = commit_target - commit_point;
  assign ack_lead = ack_point - commit_point;
  assign nak_offset = nak_seq - ack_point;

  assign hand_busy = (state != SELECT) && (next_seq == ack_next);
  assign ack_step = known && (ack_target != ack_point) && !ack_busy && !hand_busy;

  // Go-back
  logic [15:0]         timer;
  logic                timer_on;
  logic                timer_expired;
  logic [15:0]         repeat_window;
  logic                timer_fire;
  logic [15:0]         goback_age;
  logic [SEQ_BITS-1:0] goback_last;
  logic                goback;
  logic [SEQ_BITS-1:0] goback_seq;
  logic                goback_timer;
  logic                outstanding;

  assign ack_take = ack_valid && known && (ack_offset != '0) && (ack_offset < ack_span);
  assign commit_take = commit_valid && known && (commit_offset != '0) && (commit_offset < commit_span);
  // A timeout of 0 turns the timer off, and a repeated NAK then waits out the reset value
  assign timer_on = (replay_timeout != '0);
  assign repeat_window = timer_on ? replay_timeout : 16'd1024;
  assign nak_repeat = ((nak_seq == goback_last) && (goback_age < repeat_window)) || (goback && (nak_seq == goback_seq));
  assign nak_take = nak_valid && running && (nak_offset != '0) && (nak_offset <= ack_span) && !nak_repeat;
  assign outstanding = (ack_span > 8'd1);
  assign timer_fire = timer_expired && running && outstanding && !goback;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      timer_expired <= 1'b0;
      goback_age <= '1;
      goback_last <= '0;
      goback <= 1'b0;
      goback_seq <= '0;
      goback_timer <= 1'b0;
    end else begin
      // The timer counts only cycles in which the transmitter can make progress. It is also
      // held at zero while a received acknowledge waits to be taken, because a go-back then
      // puts the frame that blocks ack_step in hand again and the acknowledge never moves.
      if (!running || !outstanding || (ack_target != ack_point) || timer_fire) begin
        timer <= '0;
      end else if (timer != '1 && !transmit_stalled) begin
        timer <= timer + 16'd1;
      end
      timer_expired <= !timer_fire && timer_on && (timer >= replay_timeout);

      goback <= nak_take || timer_fire;
      goback_timer <= !nak_take && timer_fire;
      goback_seq <= nak_take ? nak_seq : ack_next;

      // A resume takes no negative acknowledge, so it closes the repeat window
      if (resume_valid) begin
        goback_age <= '1;
      end else if (goback) begin
        goback_last <= goback_seq;
        goback_age <= '0;
      end else if (goback_age != '1) begin
        goback_age <= goback_age + 16'd1;
      end
    end
  end

  assign replay_event = goback && running;
  assign timeout_event = goback && running && goback_timer;

  // Window and position of the next frame
  // A go-back to the frame already in hand leaves it in hand, so a timer that keeps
  // expiring while that frame waits cannot keep throwing it away.
  logic [SEQ_BITS-1:0] distance;
  logic [SEQ_BITS-1:0] ack_distance;
  logic [SEQ_BITS-1:0] window;
  logic                behind;
  logic                window_open;
  logic                abort;
  logic                replaying;

  assign distance = next_seq - commit_point;
  assign ack_distance = next_seq - ack_point;
  assign window = (credit > WINDOW_MAX) ? WINDOW_MAX : credit;
  assign behind = (ack_distance == '0) || ack_distance[SEQ_BITS-1];
  assign abort = resume_valid || (goback && running && (goback_seq != next_seq)) || !running;
  assign replaying = (next_seq != new_seq);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else begin
      window_open <= (distance != '0) && !distance[SEQ_BITS-1] && (distance <= window);
    end
  end

  // Resume outside the frames held
  // A partner whose core and tx domains were reset together announces an expected number
  // that need not be among our uncommitted frames. The oldest frame held then takes that
  // number, the others follow it, and all are sent again from their rows.
  logic [SEQ_BITS-1:0] held;
  logic [SEQ_BITS-1:0] resume_step;
  logic                renumber;

  assign held = new_seq - commit_point - 8'd1;
  assign resume_step = resume_seq - commit_point - 8'd1;
  assign renumber = known && (resume_step > held);

  // Coefficient sets
  // A delta frame uses the set that holds its stripe. Otherwise it loads a set that no
  // stripe in the table owns, or else the set the last delta frame did not use. The
  // lane reader holds the load until no pass read of that set is in the lane.
  logic [1:0]           set_valid;
  logic [SLOT_BITS-1:0] set_owner [2];
  logic                 last_set;
  logic [1:0]           set_hit;

  assign set_hit[0] = set_valid[0] && (set_owner[0] == frame_entry);
  assign set_hit[1] = set_valid[1] && (set_owner[1] == frame_entry);
  assign load_set = (set_valid[0] != set_valid[1]) ? set_valid[0] : !last_set;

  // New frame choice
  // With both ready, a delta frame follows a data frame, whose time on the link covers
  // its first reads. It never follows its own stripe's last data frame, because that
  // frame's last beats are written just before the stripe can start its pass.
  logic [SOURCES-1:0] data_select;
  logic               data_open;
  logic               data_has_bank;
  logic               data_has_frames;
  logic               data_avail;
  logic               delta_avail;
  logic               delta_seen;
  logic               pick_delta;

  assign data_select = SOURCES'(1) << data_bank;
  assign data_open = (data_pointer != open_pointer);
  assign data_has_bank = |(entry_used & data_select);
  assign data_has_frames = |(entry_data & data_select);
  assign data_avail = data_open && data_has_bank && data_has_frames;
  assign delta_avail = (delta_pointer != data_pointer) && delta_seen;
  assign pick_delta = delta_avail && (!data_avail || (!last_new_delta && (last_new_entry != delta_pointer[SLOT_BITS-1:0])));

  // Checks of the frame in hand
  logic               from_fifo;
  logic               bank_written;
  logic               data_ready;
  logic               delta_ready;
  logic               frame_ready;
  logic [2:0]         bank_source;
  logic [SOURCES-1:0] frame_select;
  logic [4:0]         frame_tag_index;

  assign frame_select = SOURCES'(1) << frame_bank;
  assign from_fifo = frame_new && !frame_kind && (|(entry_live & frame_select));
  assign bank_written = (entry_written[frame_bank*3+:3] > 3'(frame_index));
  assign data_ready = from_fifo || (bank_written && job_space);
  assign delta_ready = (|set_hit) && entry_complete && job_space;
  assign frame_ready = window_open && (frame_kind ? delta_ready : data_ready);
  assign load_push = (state == CHECK) && running && frame_kind && !(|set_hit) && entry_closed && job_space;
  assign bank_source = entry_sources[frame_bank*3+:3];
  assign frame_tag_index = entry_tag_index + (frame_kind ? 5'd0 : 5'(frame_bank));

  // Descriptor lookups
  // The stripe number, source and tracker index of the frame in hand are read from the
  // stripe table in the first cycle of CHECK and registered, and the tag is read from the
  // completion tracker at that index in the second, so the descriptor is loaded from
  // flops. A frame therefore stays in CHECK for at least three cycles; frame_entry,
  // frame_kind and frame_bank do not change while it is there.
  logic [TAG_BITS-1:0] look_tag;
  logic [7:0]          look_number;
  logic [2:0]          look_source;
  logic                looking;
  logic                looked_up;

  always_ff @(posedge core_clk) begin
    tag_index <= frame_tag_index;
    look_tag <= tag;
    look_number <= entry_number;
    look_source <= bank_source;
  end

  // Stripes opened by ingest, and the delta cursor's stripe complete
  // The complete flag is registered, so a stripe's pass is offered in the same cycle as
  // the next stripe's first segment, which ingest announces a cycle after the last beat.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pointer <= '0;
      delta_seen <= 1'b0;
    end else begin
      if (segment_start && segment_bank == '0) begin
        open_pointer <= open_pointer + 1'b1;
      end
      delta_seen <= delta_complete && !mark_last;
    end
  end

  // Issue
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SELECT;
      known <= 1'b0;
      running <= 1'b0;
      next_seq <= '0;
      new_seq <= '0;
      ack_point <= '0;
      ack_target <= '0;
      commit_point <= '0;
      commit_target <= '0;
      number_offset <= '0;
      fresh_seq <= '0;
      frame_new <= 1'b0;
      frame_entry <= '0;
      frame_kind <= 1'b0;
      frame_index <= '0;
      frame_bank <= '0;
      frame_set <= 1'b0;
      data_pointer <= '0;
      data_bank <= '0;
      data_index <= '0;
      delta_pointer <= '0;
      delta_index <= '0;
      last_new_delta <= 1'b0;
      last_new_entry <= '0;
      set_valid <= '0;
      set_owner[0] <= '0;
      set_owner[1] <= '0;
      last_set <= 1'b0;
      desc_valid <= 1'b0;
      looking <= 1'b0;
      looked_up <= 1'b0;
    end else begin

      // Acknowledge and commit
      if (ack_take) begin
        ack_target <= ack_seq;
      end
      if (ack_step) begin
        ack_point <= ack_next;
      end
      if (commit_take) begin
        commit_target <= commit_seq;
      end
      commit_point <= (commit_lead > ack_lead) ? ack_point : commit_target;

      // Sent frame
      if (fire) begin
        next_seq <= next_seq + 8'd1;
        if (!resent) begin
          fresh_seq <= next_seq + 8'd1;
        end
        if (frame_new) begin
          new_seq <= new_seq + 8'd1;
          last_new_delta <= frame_kind;
          last_new_entry <= frame_entry;
          if (frame_kind) begin
            if (delta_index == LAST_DELTA_FRAME) begin
              delta_pointer <= delta_pointer + 1'b1;
              delta_index <= '0;
            end else begin
              delta_index <= delta_index + 4'd1;
            end
          end else if (data_index == LAST_DATA_FRAME) begin
            data_index <= '0;
            if (data_bank == LAST_BANK) begin
              data_pointer <= data_pointer + 1'b1;
              data_bank <= '0;
            end else begin
              data_bank <= data_bank + 1'b1;
            end
          end else begin
            data_index <= data_index + 4'd1;
          end
        end
        if (frame_kind) begin
          last_set <= frame_set;
        end
      end

      // Coefficient sets, a set is free again when its stripe is released
      for (int set_index = 0; set_index < 2; set_index++) begin
        if (release_valid && set_owner[set_index] == release_entry) begin
          set_valid[set_index] <= 1'b0;
        end
      end
      if (load_push) begin
        set_valid[load_set] <= 1'b1;
        set_owner[load_set] <= frame_entry;
      end

      // Frame issue
      case (state)
        SELECT: begin
          looking <= 1'b0;
          looked_up <= 1'b0;
          if (running && replaying) begin
            if (behind) begin
              next_seq <= ack_next;
            end else begin
              frame_new <= 1'b0;
              frame_entry <= replay_entry;
              frame_kind <= replay_kind;
              frame_index <= replay_index;
              frame_bank <= replay_bank;
              state <= CHECK;
            end
          end else if (running && pick_delta) begin
            frame_new <= 1'b1;
            frame_entry <= delta_pointer[SLOT_BITS-1:0];
            frame_kind <= 1'b1;
            frame_index <= delta_index;
            frame_bank <= '0;
            state <= CHECK;
          end else if (running && data_avail) begin
            frame_new <= 1'b1;
            frame_entry <= data_pointer[SLOT_BITS-1:0];
            frame_kind <= 1'b0;
            frame_index <= data_index;
            frame_bank <= data_bank;
            state <= CHECK;
          end

          // Data cursor past parity-only segments and the end of a closed stripe
          if (data_open && data_has_bank && !data_has_frames) begin
            if (data_bank == LAST_BANK) begin
              data_pointer <= data_pointer + 1'b1;
              data_bank <= '0;
            end else begin
              data_bank <= data_bank + 1'b1;
            end
          end else if (data_open && !data_has_bank && entry_closed) begin
            data_pointer <= data_pointer + 1'b1;
            data_bank <= '0;
          end
        end

        CHECK: begin
          looking <= 1'b1;
          looked_up <= looking;
          if (behind) begin
            state <= SELECT;
          end else if (frame_ready && looked_up) begin
            desc_valid <= 1'b1;
            frame_set <= set_hit[1];
            state <= PUSH;
          end
        end

        PUSH: begin
          if (fire) begin
            desc_valid <= 1'b0;
            state <= SELECT;
          end
        end

        default: begin
          state <= SELECT;
        end
      endcase

      // Go-back, restart and link down take over from the frame in hand
      if (abort) begin
        desc_valid <= 1'b0;
        state <= SELECT;
      end
      if (goback && running) begin
        next_seq <= goback_seq;
      end
      if (!link_up) begin
        running <= 1'b0;
        set_valid <= '0;
      end
      if (resume_valid) begin
        running <= 1'b1;
        known <= 1'b1;
        next_seq <= resume_seq;
        ack_point <= resume_seq - 8'd1;
        ack_target <= resume_seq - 8'd1;
        commit_point <= resume_seq - 8'd1;
        commit_target <= resume_seq - 8'd1;
        if (!known) begin
          new_seq <= resume_seq;
          fresh_seq <= resume_seq;
        end
        if (renumber) begin
          new_seq <= new_seq + resume_step;
          number_offset <= number_offset - resume_step;
          fresh_seq <= resume_seq;
        end
      end
    end
  end

  // Descriptor fields
  always_ff @(posedge core_clk) begin
    if (state == CHECK && !behind && frame_ready && looked_up) begin
      desc_seq <= next_seq;
      desc_kind <= frame_kind;
      desc_from_lanes <= !from_fifo;
      desc_tag <= look_tag;
      desc_stripe <= look_number;
      desc_index <= frame_index;
      if (frame_kind) begin
        desc_beats <= (frame_index == LAST_DELTA_FRAME) ? 6'd21 : 6'd33;
        desc_source <= '0;
      end else begin
        desc_beats <= 6'(DATA_FRAME_BEATS);
        desc_source <= look_source;
      end
    end
  end

  // Quiet once the link is down and nothing more reaches the crossing FIFOs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_quiet <= 1'b0;
    end else begin
      core_quiet <= !link_up && !desc_valid && reader_idle && !ingest_pushing;
    end
  end

endmodule
