// Gray-pointer FIFO between two clock domains, cleared on both sides by either reset.
// Each side is reset at once with its own domain and with the other one through flops of
// its own clock (reset_cross), so a reset of one domain never leaves a stale pointer on
// the other side and reaches each side's logic only at a clock edge of that side. Entries
// are written through one clock gate each. The read port is registered: the head entry
// is prefetched into an output register as soon as the read side sees it, so pop_data
// comes straight from a flop and the storage's read multiplexer ends inside the FIFO.
// empty and rd_level keep their meaning (entries that the reader can take), and the
// capacity stays DEPTH.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4,
  parameter bit WR_AT_EDGE = 1'b0,
  parameter bit RD_AT_EDGE = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  wr_active,
  output logic                  full,
  output logic [DEPTH_BITS:0]   wr_level,

  input  logic                  pop,
  output logic [WIDTH-1:0]      pop_data,
  output logic                  rd_active,
  output logic                  empty,
  output logic [DEPTH_BITS:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int PTR_BITS = DEPTH_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Side resets
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  reset_cross #(
    .OWN_AT_EDGE (WR_AT_EDGE)
  ) u_wr_reset (
    .clk       (wr_clk),
    .rst_n_in  (wr_rst_n),
    .far_rst_n (rd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_side_rst_n)
  );

  reset_cross #(
    .OWN_AT_EDGE (RD_AT_EDGE)
  ) u_rd_reset (
    .clk       (rd_clk),
    .rst_n_in  (rd_rst_n),
    .far_rst_n (wr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_side_rst_n)
  );

  // Pointers
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray;

  // Write side
  // push arrives late (behind the writer's checks), so every next value is formed for
  // both outcomes from registered values and push_accepted only selects between them.
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_binary_inc;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] wr_level_next;
  logic [PTR_BITS-1:0] wr_level_hold;
  logic [PTR_BITS-1:0] wr_level_inc;
  logic                push_accepted;

  assign push_accepted = push & wr_active & ~full;
  assign wr_binary_inc = wr_binary + 1'b1;
  assign wr_binary_next = push_accepted ? wr_binary_inc : wr_binary;
  assign wr_level_hold = wr_binary - from_gray(rd_gray_at_wr);
  assign wr_level_inc = wr_binary_inc - from_gray(rd_gray_at_wr);
  assign wr_level_next = push_accepted ? wr_level_inc : wr_level_hold;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_active <= 1'b0;
      wr_binary <= '0;
      wr_gray <= '0;
      wr_level <= '0;
      full <= 1'b1;
    end else begin
      wr_active <= 1'b1;
      wr_binary <= wr_binary_next;
      wr_gray <= push_accepted ? to_gray(wr_binary_inc) : wr_gray;
      wr_level <= wr_level_next;
      full <= push_accepted ? (wr_level_inc == PTR_BITS'(DEPTH)) : (wr_level_hold == PTR_BITS'(DEPTH));
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );
  end

  // Storage
  logic [WIDTH-1:0] entry_value [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [WIDTH-1:0] value;

    assign entry_enable = push_accepted & (wr_binary[DEPTH_BITS-1:0] == DEPTH_BITS'(i));

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_value[i] = value;
  end

  // Read side
  // rd_binary points at the next entry to prefetch, taken_binary counts the entries that
  // the reader has popped; the output register holds the entry between them, so
  // rd_binary == taken_binary + head_valid. The write side sees taken_binary, so an entry
  // keeps its place in the storage until the reader pops it.
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] taken_binary;
  logic [PTR_BITS-1:0] taken_binary_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic [PTR_BITS-1:0] wr_binary_at_rd;
  logic                pop_accepted;
  logic                stored;
  logic                load;
  logic                head_valid;
  logic                head_valid_next;

  assign wr_binary_at_rd = from_gray(wr_gray_at_rd);
  assign stored = (rd_binary != wr_binary_at_rd);
  assign pop_accepted = pop & rd_active & head_valid;
  assign load = rd_active & stored & (~head_valid | pop_accepted);
  assign rd_binary_next = rd_binary + PTR_BITS'(load);
  assign taken_binary_next = taken_binary + PTR_BITS'(pop_accepted);
  assign head_valid_next = load | (head_valid & ~pop_accepted);

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_active <= 1'b0;
      rd_binary <= '0;
      taken_binary <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
      empty <= 1'b1;
      rd_level <= '0;
    end else begin
      rd_active <= 1'b1;
      rd_binary <= rd_binary_next;
      taken_binary <= taken_binary_next;
      rd_gray <= to_gray(taken_binary_next);
      head_valid <= head_valid_next;
      empty <= ~head_valid_next;
      rd_level <= wr_binary_at_rd - taken_binary_next;
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // Output register, loaded through a clock gate when the head entry moves in
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The entry to prefetch is picked by a one-hot copy of rd_binary, which rotates with it,
  // because a binary select of every storage bit made the read multiplexer's select tree
  // half of the read path at the top.
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] head_next;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      read_select <= DEPTH'(1);
    end else if (load) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_next = head_next | (entry_value[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge head_clk) begin
    pop_data <= head_next;
  end

endmodule
