`timescale 1ns/10ps
// Edge-triggered kit cells for netlist simulation in Verilator

// The kit's flip-flop models keep their outputs low in Verilator. These follow the cells'
// Liberty functions and replace the kit's modules of the same names in the power simulation.

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;

  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;

  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;

  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B or negedge SET_B) begin
    // Both low gives Q high and Q_N low in the Liberty
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule
