`timescale 1ns/1ps
// Scan shift driver and checker for every chain of a netlist
module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 64;

  int length [CHAINS];
  int lockups [CHAINS];
  logic invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Output of one chain against the input of another, delayed
  function automatic logic follows(int chain, int source, int delay, int cycle);
    return seen[cycle][chain] === (sent[cycle - delay][source] ^ invert[chain]);
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverting;
    int latches;
    int longest;
    int cycles;
    int seed;
    int failures;

    scan_clk = 1'b0;
    scan_in = '0;
    failures = 0;

    // Chain lengths traced from the netlist
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -2;
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, flops, inverting, latches) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d in %s, the netlist has %0d", chain, path, CHAINS);
      end
      length[chain] = flops;
      lockups[chain] = latches;
      invert[chain] = inverting[0];
    end
    $fclose(file);
    longest = 1;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == -2) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d is missing from %s", index, path);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end

    // Two chain lengths of random bits, so that every flop is filled and emptied
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT FAIL: chain of %0d flops is longer than the testbench holds", longest);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = 1'($urandom);
      end
      sent[cycle] = scan_in;
      #15;
      seen[cycle] = scan_out;
      #5;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
    end

    // Compare each output with its input, delayed by the chain length
    for (int index = 0; index < CHAINS; index++) begin
      int errors;
      int first;
      int found;
      int source;
      errors = 0;
      first = -1;
      if (length[index] >= 0) begin
        for (int cycle = length[index]; cycle < cycles; cycle++) begin
          if (!follows(index, index, length[index], cycle)) begin
            errors++;
            if (first < 0) begin
              first = cycle;
            end
          end
        end
      end
      if (length[index] >= 0 && errors == 0) begin
        $display("chain %2d  length %5d  lockup latches %2d  pass  (%0d bits compared)", index,
          length[index], lockups[index], cycles - length[index]);
        continue;
      end
      failures++;

      // The input and delay that the output does follow, if any
      found = -1;
      source = -1;
      for (int other = 0; other < CHAINS && found < 0; other++) begin
        for (int delay = 0; delay < cycles - MARGIN && found < 0; delay++) begin
          found = delay;
          source = other;
          for (int cycle = delay; cycle < cycles; cycle++) begin
            if (!follows(index, other, delay, cycle)) begin
              found = -1;
              break;
            end
          end
        end
      end
      if (length[index] < 0) begin
        $write("chain %2d  length   ---  FAIL  no length traced", index);
      end else begin
        $write("chain %2d  length %5d  lockup latches %2d  FAIL  %0d of %0d bits differ, first at cycle %0d",
          index, length[index], lockups[index], errors, cycles - length[index], first);
      end
      if (found >= 0) begin
        $display(", scan_out[%0d] follows scan_in[%0d] after %0d cycles", index, source, found);
      end else begin
        $display(", scan_out[%0d] follows no scan_in at any delay", index);
      end
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
