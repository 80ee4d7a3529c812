// Asynchronous assert, synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The port drives the reset directly in test mode so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

// Assert and release at clock edges
// The first stage takes the reset at once and holds it until the next edge, and the flops
// behind it have no reset, so the output changes only at an edge of this clock. A
// register kept across the reset can then load from logic behind this reset without its
// inputs changing inside the setup window. DEPTH counts every stage and is at least 3, so
// that a metastable second stage settles before it drives a reset pin.
// live falls at once as the reset asserts and rises one edge after the output releases, so
// that an interface gated with it is off for the whole reset, from the moment it asserts,
// however short it is, until one edge after the logic behind rst_n_out has left it.
module reset_edge #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic live
);

  logic           stage1;
  logic [DEPTH:2] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      live <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      live <= stage1 & (&stages);
    end
  end

  always_ff @(posedge clk) begin
    stages[2] <= stage1;
    for (int i = 3; i <= DEPTH; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  // The port drives the reset directly in test mode so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stages[DEPTH];

endmodule
