// Completion tracker: command tags in arrival order until their stripe is committed
//
// Ingest pushes a segment's tag when the segment starts, marking the last tag of each
// stripe. The scheduler releases stripes in order once the partner has committed their
// last frame, and the released tags then leave on cpl_* one a cycle with the stripe's
// replayed flag as status. The scheduler reads tags here by index for frame headers.
module completion_tracker
  import mirror_engine_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  // Segment start from ingest
  input  logic                    push,
  input  logic [TAG_BITS-1:0]     push_tag,
  input  logic                    push_last,
  output logic                    ready,
  output logic [4:0]              write_index,

  // Tag lookup for frame headers
  input  logic [4:0]              read_index,
  output logic [TAG_BITS-1:0]     read_tag,

  // Committed stripes from the scheduler
  input  logic                    release_valid,
  input  logic                    release_status,

  // Completions
  output logic                    cpl_valid,
  output logic [TAG_BITS-1:0]     cpl_tag,
  output logic                    cpl_status,
  input  logic                    cpl_ready,

  output logic [5:0]              used
);

  localparam int ENTRIES = 32;

  // Tag array
  logic [TAG_BITS-1:0] tags [ENTRIES];
  logic [ENTRIES-1:0]  last;
  logic [5:0]          write_pointer;
  logic [5:0]          read_pointer;
  logic                tag_clk;

  assign write_index = write_pointer[4:0];
  assign read_tag = tags[read_index];

  // The reset also opens the gates, so that the flops with a reset behind them take it
  // in simulation from a reset that is already low at power-on and has no falling edge.
  clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tags[write_pointer[4:0]] <= push_tag;
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      write_pointer <= '0;
    end else begin
      last[write_pointer[4:0]] <= push_last;
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Released stripes and their status, one bit per stripe in release order
  logic [ENTRIES-1:0] status;
  logic [5:0]         release_pointer;
  logic [5:0]         finish_pointer;
  logic               released;
  logic               status_clk;

  assign released = (release_pointer != finish_pointer);

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (release_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      release_pointer <= '0;
    end else begin
      status[release_pointer[4:0]] <= release_status;
      release_pointer <= release_pointer + 6'd1;
    end
  end

  // Output register
  logic out_valid;
  logic take;
  logic load;
  logic out_clk;

  assign cpl_valid = out_valid && !hold;
  assign take = cpl_valid && cpl_ready;
  assign load = (!out_valid || take) && released && (read_pointer != write_pointer);

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      used <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end

      used <= write_pointer - read_pointer + 6'(out_valid) + 6'(push) - 6'(take);
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      finish_pointer <= '0;
      cpl_status <= 1'b0;
    end else if (load) begin
      cpl_status <= status[finish_pointer[4:0]];
      read_pointer <= read_pointer + 6'd1;
      if (last[read_pointer[4:0]]) begin
        finish_pointer <= finish_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (load) begin
      cpl_tag <= tags[read_pointer[4:0]];
    end
  end

  // Ingest checks this long before its next segment start, so the count may lag
  assign ready = (used < 6'd32);

endmodule
