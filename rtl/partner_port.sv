// m_axis output stage for the partner's frames, fed cut-through from the receive FIFO.
// Only entries written in the current restart epoch are forwarded, and a frame only if its
// sequence is the one after the last commit, so nothing received before a restart is
// delivered after the commit was reported for it. A tlast beat without error moves the
// commit. After a core reset, and after a restart or a reset that cut a packet short, the
// port first sends a tlast beat with the error flag.
module partner_port
  import mirror_engine_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     live,
  input  logic                     commit_rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               epoch,

  // Receive FIFO read side
  input  logic                     fifo_active,
  input  logic                     fifo_empty,
  input  logic                     fifo_first,
  input  logic                     fifo_last,
  input  logic                     fifo_error,
  input  logic [SEQ_BITS-1:0]      fifo_seq,
  input  logic [3:0]               fifo_epoch,
  input  logic [31:0]              fifo_meta,
  input  logic [BEAT_BITS-1:0]     fifo_data,
  output logic                     fifo_pop,

  output logic [BEAT_BITS-1:0]     m_axis_tdata,
  output logic [M_TUSER_BITS-1:0]  m_axis_tuser,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  output logic [SEQ_BITS-1:0]      commit_seq,
  output logic                     settled
);

  // Output register
  logic                 out_valid;
  logic                 out_last;
  logic                 out_error;
  logic [SEQ_BITS-1:0]  out_seq;
  logic [31:0]          out_meta;
  logic [BEAT_BITS-1:0] out_data;
  logic                 accepted;
  logic                 slot_free;

  // The port's valid and its transfer take the core reset at once through live, which is
  // low from the moment the reset asserts until one edge after rst_n has released. The rest
  // of the port follows the transfer as it would be without live: rst_n clears it at an edge
  // soon after the reset asserts, and until then nothing that it does reaches the port.
  assign m_axis_tvalid = out_valid & fifo_active & live;
  assign accepted = out_valid & fifo_active & m_axis_tready;
  assign slot_free = ~out_valid | accepted;

  // Commit, cleared only when the core and tx domains are both in reset
  // A good tlast beat moves the commit two edges after its transfer. The transfer, which
  // takes the reset at once, is caught by one flop and given a cycle to settle in a second,
  // so that the commit register, which the reset does not clear, never sees its inputs change
  // inside its setup window as the reset asserts, and a commit is all or nothing. The beat's
  // sequence follows in flops without reset; the internal view of the same two stages gives
  // the next sequence to deliver until the commit has moved.
  logic                close_taken;
  logic                close_caught;
  logic                close_settled;
  logic [1:0]          close_queued;
  logic [SEQ_BITS-1:0] close_seq [2];

  assign close_taken = out_valid & out_last & ~out_error & fifo_active & m_axis_tready;

  always_ff @(posedge core_clk) begin
    close_caught <= close_taken & live;
    close_settled <= close_caught;
    close_seq[0] <= out_seq;
    close_seq[1] <= close_seq[0];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_queued <= '0;
    end else begin
      close_queued <= {close_queued[0], close_taken};
    end
  end

  always_ff @(posedge core_clk or negedge commit_rst_n) begin
    if (!commit_rst_n) begin
      commit_seq <= '1;
    end else if (close_settled) begin
      commit_seq <= close_seq[1];
    end
  end

  // Next sequence to deliver, counting a good tlast beat still waiting in the register or
  // on its way to the commit
  logic [SEQ_BITS-1:0] next_seq;

  always_comb begin
    if (out_valid & out_last & ~out_error) begin
      next_seq = out_seq + 1'b1;
    end else if (close_queued[0]) begin
      next_seq = close_seq[0] + 1'b1;
    end else if (close_queued[1]) begin
      next_seq = close_seq[1] + 1'b1;
    end else begin
      next_seq = commit_seq + 1'b1;
    end
  end

  // Packet open at the sink
  // A core reset sets it, since the sink may still hold a packet open. It clears only when
  // a tlast beat is accepted, so an rx reset that drops the closing beat owes that beat again.
  logic sink_open;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sink_open <= 1'b1;
    end else if (accepted) begin
      sink_open <= ~out_last;
    end
  end

  // Beat choice
  logic       packet_open;
  logic [3:0] packet_epoch;
  logic       packet_stale;
  logic       close_owed;
  logic       head_valid;
  logic       head_current;
  logic       send_close;
  logic       send_head;
  logic       drop_head;
  logic       load;

  assign packet_stale = packet_open & (packet_epoch != epoch);
  assign head_valid = fifo_active & ~fifo_empty & ~close_owed & ~packet_stale;
  assign head_current = (fifo_epoch == epoch);
  assign send_close = close_owed & fifo_active & slot_free;
  assign send_head = head_valid & head_current & slot_free
                   & (fifo_first ? (~packet_open & (fifo_seq == next_seq)) : packet_open);
  assign drop_head = head_valid & (~head_current | (~packet_open & (~fifo_first | (fifo_seq != next_seq))));
  assign fifo_pop = send_head | drop_head;
  assign load = send_close | send_head;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      packet_open <= 1'b0;
      packet_epoch <= '0;
      close_owed <= 1'b1;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
      end else if (accepted) begin
        out_valid <= 1'b0;
      end

      if (send_close) begin
        close_owed <= 1'b0;
      end
      if (send_head) begin
        packet_open <= ~fifo_last;
        packet_epoch <= fifo_epoch;
      end

      // A packet cut by a restart, or missing its tail, is closed with an error
      if (packet_stale || (head_valid && fifo_first && packet_open)) begin
        close_owed <= 1'b1;
        packet_open <= 1'b0;
      end

      // The port offers nothing while the receive side is in reset. A held beat is
      // dropped, since its frame is resent, and a packet the sink holds open is closed.
      if (!fifo_active) begin
        out_valid <= 1'b0;
        packet_open <= 1'b0;
        if (sink_open) begin
          close_owed <= 1'b1;
        end
      end
    end
  end

  // Output beat
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_error <= 1'b0;
      out_seq <= '0;
    end else begin
      out_last <= send_close | fifo_last;
      out_error <= send_close | fifo_error;
      out_seq <= fifo_seq;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= send_close ? '0 : fifo_data;
    out_meta <= send_close ? 32'h0 : fifo_meta;
  end

  // Commit is final once no packet is open and no good tlast beat waits or is on its way
  assign settled = ~packet_open & ~(out_valid & out_last & ~out_error) & ~(|close_queued);

  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;
  assign m_axis_tuser = {out_error & out_last, out_meta};

endmodule
