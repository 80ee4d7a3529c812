// Register kept across a reset that loads from a register cleared by the port's reset, with
// that reset taken at once (bad), at clock edges (good), and at edges over a register cleared at once (leak)

// Counter cleared only by its own retention reset, from a plain flop
module kept_counter (
  input  logic       clk,
  input  logic       clear,
  input  logic       count,
  output logic [3:0] kept_count
);

  logic keep_n;

  always_ff @(posedge clk) begin
    keep_n <= ~clear;
  end

  always_ff @(posedge clk or negedge keep_n) begin
    if (!keep_n) begin
      kept_count <= '0;
    end else if (count) begin
      kept_count <= kept_count + 1'b1;
    end
  end

endmodule

// Port reset taken at clock edges
module reset_at_edge (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       stage1;
  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stages <= {stages[0], stage1};
  end

  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule

module kept_register_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       start,
  output logic [3:0] kept_count
);

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start;
    end
  end

  kept_counter u_counter (
    .clk        (clk),
    .clear      (clear),
    .count      (running),
    .kept_count (kept_count)
  );

endmodule

module kept_register_good (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       start,
  output logic [3:0] kept_count
);

  logic running_rst_n;
  logic running;

  reset_at_edge u_running_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (running_rst_n)
  );

  always_ff @(posedge clk or negedge running_rst_n) begin
    if (!running_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start;
    end
  end

  kept_counter u_counter (
    .clk        (clk),
    .clear      (clear),
    .count      (running),
    .kept_count (kept_count)
  );

endmodule

// The good variant, with the edge-reset register loading from one cleared at once
module kept_register_leak (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       start,
  output logic [3:0] kept_count
);

  logic running_rst_n;
  logic armed;
  logic running;

  reset_at_edge u_running_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (running_rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge running_rst_n) begin
    if (!running_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start & armed;
    end
  end

  kept_counter u_counter (
    .clk        (clk),
    .clear      (clear),
    .count      (running),
    .kept_count (kept_count)
  );

endmodule
