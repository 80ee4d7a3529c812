// P, Q and R of one 64-bit word across the lane's banks, eight bytes in parallel
module lane_mac
  import mirror_engine_pkg::*;
(
  input  logic [SOURCES-1:0][SLICE_BITS-1:0] data,
  input  logic [SOURCES-1:0]                 p_select,
  input  logic [SOURCES-1:0][7:0][7:0]       q_matrix,
  input  logic [SOURCES-1:0][7:0][7:0]       r_matrix,
  output logic [SLICE_BITS-1:0]              p,
  output logic [SLICE_BITS-1:0]              q,
  output logic [SLICE_BITS-1:0]              r
);

  // Plain parity
  logic [SLICE_BITS-1:0][SOURCES-1:0] p_terms;

  for (genvar index = 0; index < SLICE_BITS; index++) begin : g_p_bit
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      assign p_terms[index][source] = p_select[source] & data[source][index];
    end
    assign p[index] = ^p_terms[index];
  end

  // Weighted sums
  // Each output bit is one balanced XOR tree over 8 * SOURCES partial products.
  for (genvar lane_byte = 0; lane_byte < SLICE_BITS / 8; lane_byte++) begin : g_byte
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic [SOURCES-1:0][7:0] q_terms;
      logic [SOURCES-1:0][7:0] r_terms;

      for (genvar source = 0; source < SOURCES; source++) begin : g_source
        for (genvar column = 0; column < 8; column++) begin : g_column
          assign q_terms[source][column] = q_matrix[source][column][row] & data[source][8*lane_byte+column];
          assign r_terms[source][column] = r_matrix[source][column][row] & data[source][8*lane_byte+column];
        end
      end

      assign q[8*lane_byte+row] = ^q_terms;
      assign r[8*lane_byte+row] = ^r_terms;
    end
  end

endmodule
