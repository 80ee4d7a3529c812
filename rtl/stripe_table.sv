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

  // Entry state
  logic [STRIPES-1:0]                valid;
  logic [STRIPES-1:0]                closed;
  logic [STRIPES-1:0]                last_issued;
  logic [STRIPES-1:0]                replayed;
  logic [SOURCES-1:0]                used [STRIPES];
  logic [SOURCES-1:0][2:0]           written [STRIPES];
  logic [SOURCES-1:0]                live [STRIPES];
  logic [SOURCES-1:0]                data [STRIPES];
  logic [SOURCES-1:0][SLOT_BITS-1:0] slots [STRIPES];
  logic [SOURCES-1:0][7:0]           q [STRIPES];
  logic [SOURCES-1:0][7:0]           r [STRIPES];
  logic [SOURCES-1:0][2:0]           sources [STRIPES];
  logic [4:0]                        tag_index [STRIPES];
  logic [7:0]                        number [STRIPES];
  logic [SEQ_BITS-1:0]               last_seq [STRIPES];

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

  assign commit_distance = commit_seq - last_seq[head];
  assign release_now = valid[head] && last_issued[head] && !commit_distance[SEQ_BITS-1];
  assign head_used = used[head];
  assign head_slots = slots[head];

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

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      closed <= '0;
      last_issued <= '0;
      replayed <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      stripe_count <= '0;
      release_valid <= 1'b0;
      release_entry <= '0;
      release_status <= 1'b0;
      for (int entry = 0; entry < STRIPES; entry++) begin
        used[entry] <= '0;
        written[entry] <= '0;
        live[entry] <= '0;
        data[entry] <= '0;
      end
      for (int bank = 0; bank < SOURCES; bank++) begin
        free[bank] <= '1;
      end
    end else begin
      release_valid <= release_now;

      // Release
      if (release_now) begin
        valid[head] <= 1'b0;
        release_entry <= head;
        release_status <= replayed[head];
        head <= head + 1'b1;
      end
      count <= count + (SLOT_BITS+1)'(open_new) - (SLOT_BITS+1)'(release_now);

      // Slots are taken at the segment start and returned at release
      for (int bank = 0; bank < SOURCES; bank++) begin
        free[bank] <= (free[bank] | freed[bank]) & ~taken[bank];
      end

      // Segment start
      if (segment_start) begin
        if (open_new) begin
          valid[open_entry] <= 1'b1;
          last_issued[open_entry] <= 1'b0;
          replayed[open_entry] <= 1'b0;
          used[open_entry] <= start_select;
          written[open_entry] <= '0;
          live[open_entry] <= start_live;
          data[open_entry] <= start_data;
          tail <= tail + 1'b1;
          stripe_count <= stripe_count + 8'd1;
        end else begin
          used[open_entry] <= used[open_entry] | start_select;
          live[open_entry] <= live[open_entry] | start_live;
          data[open_entry] <= data[open_entry] | start_data;
        end
        closed[open_entry] <= segment_last;
      end

      // Data frames written so far, always in the open entry
      if (segment_written) begin
        written[tail - 1'b1][segment_written_bank] <= written[tail - 1'b1][segment_written_bank] + 3'd1;
      end

      // A restart discards the data FIFO, so every frame not yet sent comes from the banks
      if (!link_up) begin
        for (int entry = 0; entry < STRIPES; entry++) begin
          live[entry] <= '0;
        end
      end

      // Marks
      if (mark_replayed) begin
        replayed[mark_replayed_entry] <= 1'b1;
      end
      if (mark_last) begin
        last_issued[mark_last_entry] <= 1'b1;
      end
    end
  end

  // Entry fields written at the segment start
  always_ff @(posedge core_clk) begin
    if (segment_start) begin
      slots[open_entry][segment_bank] <= segment_slot;
      q[open_entry][segment_bank] <= segment_q;
      r[open_entry][segment_bank] <= segment_r;
      sources[open_entry][segment_bank] <= segment_source;
      if (open_new) begin
        tag_index[open_entry] <= tracker_index;
        number[open_entry] <= stripe_count;
      end
    end
    if (mark_last) begin
      last_seq[mark_last_entry] <= mark_last_seq;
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

  assign issue_closed = closed[issue_entry];
  assign issue_used = used[issue_entry];
  assign issue_written = written[issue_entry];
  assign issue_live = live[issue_entry];
  assign issue_data = data[issue_entry];
  assign issue_sources = sources[issue_entry];
  assign issue_tag_index = tag_index[issue_entry];
  assign issue_number = number[issue_entry];
  assign issue_complete = closed[issue_entry] && (filled == '1);

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_filled
    assign filled[bank] = !used[issue_entry][bank] || (written[issue_entry][bank] == 3'(DATA_FRAMES_PER_SEGMENT));
  end

  // Delta cursor lookup
  logic [SOURCES-1:0] delta_filled;

  assign delta_complete = closed[delta_entry] && (delta_filled == '1);

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_delta_filled
    assign delta_filled[bank] = !used[delta_entry][bank] || (written[delta_entry][bank] == 3'(DATA_FRAMES_PER_SEGMENT));
  end

  // Reader lookup
  assign reader_slots = slots[reader_entry];
  assign reader_used = |(used[reader_entry] & (SOURCES'(1) << reader_source));
  assign reader_q = q[reader_entry][reader_source];
  assign reader_r = r[reader_entry][reader_source];

endmodule
