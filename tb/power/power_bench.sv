`timescale 1ns/1ps
// Activity window around the top-level testbench for power analysis
module power_bench (
  output logic window,
  output logic window_fault
);

  mirror_engine_tb bench ();

  // The workload window runs from the last completion of stripe 2 to that of stripe 8,
  // the same steady state over which the testbench measures stripe_cycles.
  localparam int OPEN_COMPLETIONS = 12;
  localparam int CLOSE_COMPLETIONS = 36;

  // The idle window needs this many quiet core cycles first, longer than the testbench's
  // 300-cycle pause between register writes, so it falls in the final 1,500-cycle wait.
  localparam int QUIET_CYCLES = 400;
  localparam int IDLE_CYCLES = 1024;

  int completions = 0;
  int quiet = 0;
  int window_cycles = 0;
  bit window_done = 1'b0;

  initial begin
    window = 1'b0;
    window_fault = 1'b0;
  end

  // Completions as the engine sees them
  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n && bench.cpl_valid && bench.cpl_ready) begin
      completions <= completions + 1;
    end
  end

  // Quiet host and register ports
  always @(posedge bench.core_clk) begin
    if (!bench.core_rst_n || bench.reg_req || bench.s_axis_tvalid) begin
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
    end
  end

  always @(posedge bench.core_clk) begin
    if (window) begin
      window_cycles <= window_cycles + 1;
    end

    if (bench.test_name == "workload") begin
      if (!window && !window_done && completions == OPEN_COMPLETIONS) begin
        window <= 1'b1;
        $display("POWER window opens at %0.3f ns, after completion %0d", $realtime, completions);
      end
      if (window && completions == CLOSE_COMPLETIONS) begin
        window <= 1'b0;
        window_done <= 1'b1;
        $display("POWER window closes at %0.3f ns, after completion %0d, %0d core cycles", $realtime,
                 completions, window_cycles);
      end
    end

    if (bench.test_name == "idle") begin
      if (!window && !window_done && quiet == QUIET_CYCLES) begin
        window <= 1'b1;
        $display("POWER window opens at %0.3f ns, after %0d quiet core cycles", $realtime, quiet);
      end
      if (window && window_cycles == IDLE_CYCLES - 1) begin
        window <= 1'b0;
        window_done <= 1'b1;
        $display("POWER window closes at %0.3f ns, %0d core cycles", $realtime, window_cycles + 1);
      end
      if (window && quiet == 0) begin
        window_fault <= 1'b1;
        $display("POWER window fault: host or register activity at %0.3f ns", $realtime);
      end
    end
  end

endmodule
