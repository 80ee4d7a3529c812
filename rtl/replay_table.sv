// Replay table: what each frame in the window carried, to rebuild it
module replay_table
  import mirror_engine_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,

  // Written when a frame is first sent
  input  logic                 write,
  input  logic [4:0]           write_row,
  input  logic [SLOT_BITS-1:0] write_entry,
  input  logic                 write_kind,
  input  logic [3:0]           write_index,
  input  logic [BANK_BITS-1:0] write_bank,

  // Read for the frame being resent
  input  logic [4:0]           read_row,
  output logic [SLOT_BITS-1:0] read_entry,
  output logic                 read_kind,
  output logic [3:0]           read_index,
  output logic [BANK_BITS-1:0] read_bank
);

  // A row is the low five bits of the number the frame was first sent with, which a
  // renumbering leaves alone. The window is at most 32 frames beyond the commit, so no
  // unsent or uncommitted frame shares it.
  localparam int ROWS = 32;
  localparam int ROW_BITS = SLOT_BITS + 1 + 4 + BANK_BITS;

  logic [ROW_BITS-1:0] rows [ROWS];
  logic [ROW_BITS-1:0] row;
  logic                row_clk;

  clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    rows[write_row] <= {write_entry, write_kind, write_index, write_bank};
  end

  assign row = rows[read_row];
  assign {read_entry, read_kind, read_index, read_bank} = row;

endmodule
