// Synchronizers of a level and of a far domain's reset

// Two flops, for a level or a held pulse
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

// Reset of one side of a crossing, by its own domain at once and by the far domain at a
// clock edge. With OWN_AT_EDGE set, the own domain's reset also reaches the side only at
// an edge, for a side whose outputs load registers that are kept across that reset.
module reset_cross #(
  parameter bit OWN_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic far_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_clear_n;
  logic stage1;
  logic stage2;
  logic stage3;

  // Only stage1 sees the far reset, and it holds a reset of any length until the next
  // edge of this clock. The output therefore asserts and releases at an edge, so every
  // flop behind it sees the far reset in the same cycle.
  assign stage1_clear_n = OWN_AT_EDGE ? (far_rst_n & rst_n_in) : far_rst_n;

  always_ff @(posedge clk or negedge stage1_clear_n) begin
    if (!stage1_clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  if (OWN_AT_EDGE) begin : g_own_at_edge
    always_ff @(posedge clk) begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end else begin : g_own_at_once
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2 <= 1'b0;
        stage3 <= 1'b0;
      end else begin
        stage2 <= stage1;
        stage3 <= stage2;
      end
    end
  end

  // The ports drive the reset directly in test mode so that scan controls it
  assign rst_n_out = test_mode ? (rst_n_in & far_rst_n) : stage3;

endmodule
