// Multi-bit value carried between clock domains by a toggle request and acknowledge.
// The source samples its value into a holding register whenever the previous transfer has
// been acknowledged, so the destination always converges on the latest value, about six
// cycles behind. The holding register is stable while the destination samples it. Both
// sides are cleared by either reset, the far one reaching each side through flops of its
// own clock, like the crossing FIFOs.
module value_cross #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit SRC_AT_EDGE = 1'b0,
  parameter bit DST_AT_EDGE = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] src_value,
  output logic             src_active,

  output logic [WIDTH-1:0] dst_value,
  output logic             dst_update,
  output logic             dst_active
);

  // Side resets
  logic src_side_rst_n;
  logic dst_side_rst_n;

  reset_cross #(
    .OWN_AT_EDGE (SRC_AT_EDGE)
  ) u_src_reset (
    .clk       (src_clk),
    .rst_n_in  (src_rst_n),
    .far_rst_n (dst_rst_n),
    .test_mode (test_mode),
    .rst_n_out (src_side_rst_n)
  );

  reset_cross #(
    .OWN_AT_EDGE (DST_AT_EDGE)
  ) u_dst_reset (
    .clk       (dst_clk),
    .rst_n_in  (dst_rst_n),
    .far_rst_n (src_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dst_side_rst_n)
  );

  // Source side
  logic             acknowledge;
  logic             request;
  logic             acknowledge_at_src;
  logic             src_load;
  logic             held_clk;
  logic [WIDTH-1:0] held_value;

  assign src_load = src_active & (request == acknowledge_at_src);

  always_ff @(posedge src_clk or negedge src_side_rst_n) begin
    if (!src_side_rst_n) begin
      src_active <= 1'b0;
      request <= 1'b0;
    end else begin
      src_active <= 1'b1;
      if (src_load) begin
        request <= ~request;
      end
    end
  end

  clock_gate u_held_gate (
    .clk         (src_clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // held_value has no reset, because a source reset would change it while the
  // destination, which enters reset a few of its own cycles later, may still be loading
  // it. It is loaded at every request toggle, so nothing unloaded crosses.
  always_ff @(posedge held_clk) begin
    held_value <= src_value;
  end

  sync_bit u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_src)
  );

  // Destination side
  logic request_at_dst;

  sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_side_rst_n),
    .d     (request),
    .q     (request_at_dst)
  );

  logic dst_load;
  logic dst_value_clk;

  assign dst_load = (request_at_dst != acknowledge);

  always_ff @(posedge dst_clk or negedge dst_side_rst_n) begin
    if (!dst_side_rst_n) begin
      dst_active <= 1'b0;
      acknowledge <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_active <= 1'b1;
      acknowledge <= request_at_dst;
      dst_update <= dst_load;
    end
  end

  clock_gate u_dst_gate (
    .clk         (dst_clk),
    .enable      (dst_load),
    .test_enable (scan_en),
    .gated_clk   (dst_value_clk)
  );

  always_ff @(posedge dst_value_clk or negedge dst_side_rst_n) begin
    if (!dst_side_rst_n) begin
      dst_value <= RESET_VALUE;
    end else begin
      dst_value <= held_value;
    end
  end

endmodule
