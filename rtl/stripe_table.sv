// Stripe table: every stripe held in the banks, as a ring in stripe order
//
// Ingest opens an entry with the stripe's first segment and fills in one bank per
// segment (slot, coefficients, source label, whether its data frames come from the
// data FIFO). The scheduler marks the sequence number of the stripe's last frame,
// and the head entry is released once the partner's commit covers that frame, which
// frees its slots and returns its tags.
module stripe_table
  import mirror_engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Segment start and end from ingest
  input  logic                         segment_start,
  input  logic [BANK_BITS-1:0]         segment_bank,
  input  logic [SLOT_BITS-1:0]         segment_slot,
  input  logic [7:0]                   segment_q,
  input  logic [7:0]                   segment_r,
  input  logic [2:0]                   segment_source,
  input  logic                         segment_parity_only,
  input  logic                         segment_last,
  input  logic                         segment_live,
  input  logic [4:0]                   tracker_index,
  input  logic                         segment_written,
  input  logic [BANK_BITS-1:0]         segment_written_bank,
  input  logic                         link_up,

  // Free slots
  output logic [SOURCES-1:0]           free_any,
  output logic [SOURCES*SLOT_BITS-1:0] free_slot,

  // Lookup for the frame issue
  input  logic [SLOT_BITS-1:0]         issue_entry,
  output logic                         issue_closed,
  output logic                         issue_complete,
  output logic [SOURCES-1:0]           issue_used,
  output logic [SOURCES*3-1:0]         issue_written,
  output logic [SOURCES-1:0]           issue_live,
  output logic [SOURCES-1:0]           issue_data,
  output logic [SOURCES*3-1:0]         issue_sources,
  output logic [4:0]                   issue_tag_index,
  output logic [7:0]                   issue_number,

  // Lookup for the delta cursor
  input  logic [SLOT_BITS-1:0]         delta_entry,
  output logic                         delta_complete,

  // Lookup for the lane reads
  input  logic [SLOT_BITS-1:0]         reader_entry,
  input  logic [BANK_BITS-1:0]         reader_source,
  output logic [SOURCES*SLOT_BITS-1:0] reader_slots,
  output logic                         reader_used,
  output logic [7:0]                   reader_q,
  output logic [7:0]                   reader_r,

  // Marks from the frame issue
  input  logic                         mark_replayed,
  input  logic [SLOT_BITS-1:0]         mark_replayed_entry,
  input  logic                         mark_last,
  input  logic [SLOT_BITS-1:0]         mark_last_entry,
  input  logic [SEQ_BITS-1:0]          mark_last_seq,

  // Commit and release
  input  logic [SEQ_BITS-1:0]          commit_seq,
  output logic                         release_valid,
  output logic [SLOT_BITS-1:0]         release_entry,
  output logic                         release_status
);

  // One entry per slot of bank 0, since every stripe holds one
  localparam int STRIPES = SLOTS;

  // Entry state, held in g_entry
  logic [STRIPES-1:0]                entry_valid;
  logic [STRIPES-1:0]                entry_closed;
  logic [STRIPES-1:0]                entry_last_issued;
  logic [STRIPES-1:0]                entry_replayed;
  logic [SOURCES-1:0]                entry_used [STRIPES];
  logic [SOURCES-1:0][2:0]           entry_written [STRIPES];
  logic [SOURCES-1:0]                entry_live [STRIPES];
  logic [SOURCES-1:0]                entry_data [STRIPES];
  logic [SOURCES-1:0][SLOT_BITS-1:0] entry_slots [STRIPES];
  logic [SOURCES-1:0][7:0]           entry_q [STRIPES];
  logic [SOURCES-1:0][7:0]           entry_r [STRIPES];
  logic [SOURCES-1:0][2:0]           entry_sources [STRIPES];
  logic [4:0]                        entry_tag_index [STRIPES];
  logic [7:0]                        entry_number [STRIPES];
  logic [SEQ_BITS-1:0]               entry_last_seq [STRIPES];

  // Ring and slot state
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   count;
  logic [SLOTS-1:0]     free [SOURCES];
  logic [7:0]           stripe_count;

  // Allocation
  logic                 open_new;
  logic [SLOT_BITS-1:0] open_entry;
  logic [SOURCES-1:0]   start_select;
  logic [SOURCES-1:0]   start_live;
  logic [SOURCES-1:0]   start_data;

  assign start_select = SOURCES'(1) << segment_bank;
  assign start_live = (segment_live && link_up) ? start_select : '0;
  assign start_data = segment_parity_only ? '0 : start_select;

  assign open_new = segment_start && (segment_bank == '0);
  assign open_entry = open_new ? tail : tail - 1'b1;

  // Release of the head entry
  // The commit covers the last frame when it is not behind it; frames beyond the
  // commit are never more than the window of 32, so half the sequence space is enough.
  logic                 release_now;
  logic [SEQ_BITS-1:0]  commit_distance;
  logic [SOURCES-1:0]   head_used;
  logic [SOURCES-1:0][SLOT_BITS-1:0] head_slots;

  assign commit_distance = commit_seq - entry_last_seq[head];
  assign release_now = entry_valid[head] && entry_last_issued[head] && !commit_distance[SEQ_BITS-1];
  assign head_used = entry_used[head];
  assign head_slots = entry_slots[head];

  logic [SLOTS-1:0] freed [SOURCES];
  logic [SLOTS-1:0] taken [SOURCES];

  always_comb begin
    for (int bank = 0; bank < SOURCES; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        freed[bank][slot] = release_now && head_used[bank] && (head_slots[bank] == SLOT_BITS'(slot));
        taken[bank][slot] = segment_start && (segment_bank == BANK_BITS'(bank)) && (segment_slot == SLOT_BITS'(slot));
      end
    end
  end

  // Release strobe
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  // Ring and slots, which move only at a segment start or a release
  // The reset also opens the gates of flops that have one. A reset that is already low
  // at power-on has no falling edge, and simulation applies it only at a clock edge.
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (segment_start || release_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      stripe_count <= '0;
      release_entry <= '0;
      release_status <= 1'b0;
      for (int bank = 0; bank < SOURCES; bank++) begin
        free[bank] <= '1;
      end
    end else begin
      // Release
      if (release_now) begin
        release_entry <= head;
        release_status <= entry_replayed[head];
        head <= head + 1'b1;
      end
      count <= count + (SLOT_BITS+1)'(open_new) - (SLOT_BITS+1)'(release_now);

      // Slots are taken at the segment start and returned at release
      for (int bank = 0; bank < SOURCES; bank++) begin
        free[bank] <= (free[bank] | freed[bank]) & ~taken[bank];
      end

      if (open_new) begin
        tail <= tail + 1'b1;
        stripe_count <= stripe_count + 8'd1;
      end
    end
  end

  // Entries
  logic [SLOT_BITS-1:0] written_entry;

  assign written_entry = tail - 1'b1;

  for (genvar entry = 0; entry < STRIPES; entry++) begin : g_entry
    logic                              valid;
    logic                              closed;
    logic                              last_issued;
    logic                              replayed;
    logic [SOURCES-1:0]                used;
    logic [SOURCES-1:0][2:0]           written;
    logic [SOURCES-1:0]                live;
    logic [SOURCES-1:0]                data;
    logic [4:0]                        tag_index;
    logic [7:0]                        number;
    logic [SEQ_BITS-1:0]               last_seq;
    logic                              opened;
    logic                              released;
    logic                              counted;
    logic                              marked_replayed;
    logic                              marked_last;
    logic                              state_clk;
    logic                              label_clk;
    logic                              seq_clk;

    assign opened = segment_start && (open_entry == SLOT_BITS'(entry));
    assign released = release_now && (head == SLOT_BITS'(entry));
    assign counted = segment_written && (written_entry == SLOT_BITS'(entry));
    assign marked_replayed = mark_replayed && (mark_replayed_entry == SLOT_BITS'(entry));
    assign marked_last = mark_last && (mark_last_entry == SLOT_BITS'(entry));

    // A link that goes down opens the gate only for an entry with live flags to clear
    clock_gate u_state_gate (
      .clk         (core_clk),
      .enable      (opened || released || counted || marked_replayed || marked_last
                    || (!link_up && (live != '0)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_label_gate (
      .clk         (core_clk),
      .enable      (opened && open_new),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    clock_gate u_seq_gate (
      .clk         (core_clk),
      .enable      (marked_last),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        closed <= 1'b0;
        last_issued <= 1'b0;
        replayed <= 1'b0;
        used <= '0;
        written <= '0;
        live <= '0;
        data <= '0;
      end else begin
        if (released) begin
          valid <= 1'b0;
        end

        // Segment start
        if (opened) begin
          if (open_new) begin
            valid <= 1'b1;
            last_issued <= 1'b0;
            replayed <= 1'b0;
            used <= start_select;
            written <= '0;
            live <= start_live;
            data <= start_data;
          end else begin
            used <= used | start_select;
            live <= live | start_live;
            data <= data | start_data;
          end
          closed <= segment_last;
        end

        // Data frames written so far, always in the open entry
        if (counted) begin
          written[segment_written_bank] <= written[segment_written_bank] + 3'd1;
        end

        // A restart discards the data FIFO, so every frame not yet sent comes from the banks
        if (!link_up) begin
          live <= '0;
        end

        // Marks
        if (marked_replayed) begin
          replayed <= 1'b1;
        end
        if (marked_last) begin
          last_issued <= 1'b1;
        end
      end
    end

    always_ff @(posedge label_clk) begin
      tag_index <= tracker_index;
      number <= stripe_count;
    end

    always_ff @(posedge seq_clk) begin
      last_seq <= mark_last_seq;
    end

    assign entry_valid[entry] = valid;
    assign entry_closed[entry] = closed;
    assign entry_last_issued[entry] = last_issued;
    assign entry_replayed[entry] = replayed;
    assign entry_used[entry] = used;
    assign entry_written[entry] = written;
    assign entry_live[entry] = live;
    assign entry_data[entry] = data;
    assign entry_tag_index[entry] = tag_index;
    assign entry_number[entry] = number;
    assign entry_last_seq[entry] = last_seq;

    // Fields of each bank's segment, written at its start
    for (genvar bank = 0; bank < SOURCES; bank++) begin : g_bank
      logic                 field_clk;
      logic [SLOT_BITS-1:0] slot;
      logic [7:0]           q;
      logic [7:0]           r;
      logic [2:0]           source;

      clock_gate u_field_gate (
        .clk         (core_clk),
        .enable      (opened && (segment_bank == BANK_BITS'(bank))),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        slot <= segment_slot;
        q <= segment_q;
        r <= segment_r;
        source <= segment_source;
      end

      assign entry_slots[entry][bank] = slot;
      assign entry_q[entry][bank] = q;
      assign entry_r[entry][bank] = r;
      assign entry_sources[entry][bank] = source;
    end
  end

  // Free slot per bank, lowest first
  // Bank 0 also needs a free entry, which it has whenever it has a free slot.
  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_free
    logic [SLOT_BITS-1:0] lowest;

    always_comb begin
      lowest = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (free[bank][slot]) begin
          lowest = SLOT_BITS'(slot);
        end
      end
    end

    if (bank == 0) begin : g_entry
      assign free_any[bank] = (|free[bank]) && (count != (SLOT_BITS+1)'(STRIPES));
    end else begin : g_plain
      assign free_any[bank] = |free[bank];
    end
    assign free_slot[bank*SLOT_BITS+:SLOT_BITS] = lowest;
  end

  // Issue lookup
  logic [SOURCES-1:0] filled;

  assign issue_closed = entry_closed[issue_entry];
  assign issue_used = entry_used[issue_entry];
  assign issue_written = entry_written[issue_entry];
  assign issue_live = entry_live[issue_entry];
  assign issue_data = entry_data[issue_entry];
  assign issue_sources = entry_sources[issue_entry];
  assign issue_tag_index = entry_tag_index[issue_entry];
  assign issue_number = entry_number[issue_entry];
  assign issue_complete = entry_closed[issue_entry] && (filled == '1);

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_filled
    assign filled[bank] = !entry_used[issue_entry][bank] || (entry_written[issue_entry][bank] == 3'(DATA_FRAMES_PER_SEGMENT));
  end

  // Delta cursor lookup
  logic [SOURCES-1:0] delta_filled;

  assign delta_complete = entry_closed[delta_entry] && (delta_filled == '1);

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_delta_filled
    assign delta_filled[bank] = !entry_used[delta_entry][bank] || (entry_written[delta_entry][bank] == 3'(DATA_FRAMES_PER_SEGMENT));
  end

  // Reader lookup
  assign reader_slots = entry_slots[reader_entry];
  assign reader_used = |(entry_used[reader_entry] & (SOURCES'(1) << reader_source));
  assign reader_q = entry_q[reader_entry][reader_source];
  assign reader_r = entry_r[reader_entry][reader_source];

endmodule
