// GF(2^8) multiply-by-constant as an 8x8 bit matrix, polynomial 0x11D
module gf_matrix (
  input  logic [7:0]      coefficient,
  output logic [7:0][7:0] matrix
);

  // Column j is coefficient * x^j, so bit i of a product is the XOR over j of matrix[j][i] & data[j]
  assign matrix[0] = coefficient;

  for (genvar column = 1; column < 8; column++) begin : g_column
    assign matrix[column] = {matrix[column-1][6:0], 1'b0} ^ (matrix[column-1][7] ? 8'h1D : 8'h00);
  end

endmodule
