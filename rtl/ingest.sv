// Ingest: host segments from s_axis into the lanes and the link's data FIFO
//
// A segment is 128 beats with its command on the first beat. The k-th segment of a
// stripe gets a free slot of bank k, which we announce to the scheduler and the
// tracker in a cycle of its own, and then every beat is written to the four lanes in
// a cycle that the scheduler leaves free of reads. A segment that started while the
// link was up also sends its beats to the data FIFO until the link goes down.
module ingest
  import mirror_engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hold,
  input  logic                         link_up,

  // Host stream
  input  logic [BEAT_BITS-1:0]         s_axis_tdata,
  input  logic [COMMAND_BITS-1:0]      s_axis_tuser,
  input  logic                         s_axis_tvalid,
  input  logic                         s_axis_tlast,
  output logic                         s_axis_tready,

  // Slot allocation
  input  logic [SOURCES-1:0]           free_any,
  input  logic [SOURCES*SLOT_BITS-1:0] free_slot,
  input  logic                         tracker_ready,

  // Segment events
  output logic                         segment_start,
  output logic [BANK_BITS-1:0]         segment_bank,
  output logic [SLOT_BITS-1:0]         segment_slot,
  output logic [TAG_BITS-1:0]          segment_tag,
  output logic [7:0]                   segment_q,
  output logic [7:0]                   segment_r,
  output logic [2:0]                   segment_source,
  output logic                         segment_parity_only,
  output logic                         segment_last,
  output logic                         segment_live,
  output logic                         segment_written,
  output logic [BANK_BITS-1:0]         segment_written_bank,
  output logic                         segment_error,

  // Lane write, one beat a cycle
  input  logic                         lane_read_next,
  output logic                         write_pending,
  output logic                         write_valid,
  output logic [BANK_BITS-1:0]         write_bank,
  output logic [ADDR_BITS-1:0]         write_addr,
  output logic [BEAT_BITS-1:0]         write_beat,

  // Data FIFO push, the beat is write_beat
  output logic                         data_valid,
  input  logic                         data_ready
);

  localparam int ENTRY_BITS = BEAT_BITS + COMMAND_BITS + 1;
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  // Input register slice
  logic                  ready;
  logic                  accept;
  logic                  pop;
  logic                  head_valid;
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] spare;
  logic [ENTRY_BITS-1:0] incoming;
  logic                  head_load;
  logic                  spare_load;
  logic                  head_clk;
  logic                  spare_clk;
  logic [1:0]            count_next;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid && ready;
  assign incoming = {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  assign head_load = pop ? (spare_valid || accept) : (accept && !head_valid);
  assign spare_load = accept && (pop ? spare_valid : head_valid);
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(accept) - 2'(pop);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready <= (count_next < 2'd2) && !hold;
      head_valid <= (count_next != 2'd0);
      spare_valid <= (count_next == 2'd2);
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && spare_valid) ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // Command fields of the head beat
  logic [BEAT_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]  head_tag;
  logic [7:0]           head_q;
  logic [7:0]           head_r;
  logic [2:0]           head_source;
  logic                 head_parity_only;
  logic                 head_stripe_last;
  logic                 head_first;
  logic                 head_tlast;

  assign head_data = head[BEAT_BITS-1:0];
  assign head_tag = head[BEAT_BITS+15:BEAT_BITS];
  assign head_q = head[BEAT_BITS+23:BEAT_BITS+16];
  assign head_r = head[BEAT_BITS+31:BEAT_BITS+24];
  assign head_source = head[BEAT_BITS+34:BEAT_BITS+32];
  assign head_parity_only = head[BEAT_BITS+35];
  assign head_stripe_last = head[BEAT_BITS+36];
  assign head_first = head[BEAT_BITS+47];
  assign head_tlast = head[ENTRY_BITS-1];

  // Segment state
  logic                 in_segment;
  logic                 dropping;
  logic                 live;
  logic                 closes;
  logic [BANK_BITS-1:0] position;
  logic [SLOT_BITS-1:0] slot;
  logic [WORD_BITS-1:0] beat_count;
  logic                 last_beat;
  logic                 start;
  logic                 drop;
  logic                 write;
  logic [SLOT_BITS-1:0] position_slot;
  logic                 position_free;

  assign position_slot = free_slot[position*SLOT_BITS+:SLOT_BITS];
  assign position_free = |(free_any & (SOURCES'(1) << position));
  assign last_beat = (beat_count == LAST_WORD);

  // A segment starts in a cycle of its own, then its beats follow
  assign start = head_valid && !in_segment && head_first && position_free && tracker_ready;
  assign drop = head_valid && !in_segment && !head_first;
  assign write = head_valid && in_segment && !lane_read_next && (!data_valid || data_ready);
  assign pop = drop || write;
  assign write_pending = head_valid && in_segment && (!data_valid || data_ready);

  // The reset also opens the state gate. A reset that is already low at power-on has
  // no falling edge, and simulation applies it only at a clock edge.
  logic state_clk;

  clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (start || drop || write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (start) begin
      live <= link_up && !head_parity_only;
    end else begin
      live <= live && link_up;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
      dropping <= 1'b0;
      closes <= 1'b0;
      position <= '0;
      slot <= '0;
      beat_count <= '0;
    end else begin
      if (start) begin
        in_segment <= 1'b1;
        dropping <= 1'b0;
        closes <= head_stripe_last || (position == BANK_BITS'(SOURCES - 1));
        slot <= position_slot;
        beat_count <= '0;
      end else begin
        if (drop) begin
          dropping <= 1'b1;
        end
        if (write) begin
          beat_count <= beat_count + 1'b1;
          if (last_beat) begin
            in_segment <= 1'b0;
            position <= closes ? '0 : position + 1'b1;
          end
        end
      end
    end
  end

  // Segment events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start <= 1'b0;
      segment_written <= 1'b0;
      segment_error <= 1'b0;
    end else begin
      segment_start <= start;
      segment_written <= write && (beat_count[4:0] == 5'd31);
      segment_error <= (drop && !dropping) || (write && ((head_tlast != last_beat) || (head_first && beat_count != '0)));
    end
  end

  logic segment_clk;

  clock_gate u_segment_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_bank <= position;
    segment_slot <= position_slot;
    segment_tag <= head_tag;
    segment_q <= head_q;
    segment_r <= head_r;
    segment_source <= head_source;
    segment_parity_only <= head_parity_only;
    segment_last <= head_stripe_last || (position == BANK_BITS'(SOURCES - 1));
    segment_live <= link_up && !head_parity_only;
  end

  // Lane write and data FIFO push
  // The data FIFO beat is dropped when the link goes down, because link_tx
  // discards the FIFO during the restart and waits for us to stop pushing.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      write_valid <= write;
      if (write && live && link_up) begin
        data_valid <= 1'b1;
      end else if (data_ready || !link_up) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    write_bank <= position;
    write_addr <= {slot, beat_count};
    write_beat <= head_data;
    segment_written_bank <= position;
  end

endmodule
