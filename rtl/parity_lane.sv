// Parity lane: one 64-bit slice of every beat, held in SOURCES banks
//
// Writes go straight to one bank. A pass read takes the same word from every bank
// and sends P, Q and R on three cycles, while a data read sends one bank's word once.
// We keep the Q and R coefficients as 8x8 bit matrices in two sets, expanded when a set
// is loaded, so the read path is only the multiply-accumulate array between two registers.
// Everything behind the request register runs on a clock that is gated off while the lane
// has no request in flight.
module parity_lane
  import mirror_engine_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  // Bank write (ingest)
  input  logic                          req_write,
  input  logic [BANK_BITS-1:0]          req_write_bank,
  input  logic [ADDR_BITS-1:0]          req_write_addr,
  input  logic [SLICE_BITS-1:0]         req_write_data,

  // Bank read (scheduler)
  input  logic                          req_read,
  input  logic                          req_read_pass,
  input  logic                          req_read_set,
  input  logic [BANK_BITS-1:0]          req_read_bank,
  input  logic [SOURCES*SLOT_BITS-1:0]  req_read_slots,
  input  logic [WORD_BITS-1:0]          req_read_word,

  // Coefficient load, one source a cycle
  input  logic                          req_coef_load,
  input  logic                          req_coef_set,
  input  logic [BANK_BITS-1:0]          req_coef_source,
  input  logic                          req_coef_used,
  input  logic [7:0]                    req_coef_q,
  input  logic [7:0]                    req_coef_r,

  // Response: P, Q, R of a pass on three cycles, or one data slice
  output logic                          rsp_valid,
  output logic [SLICE_BITS-1:0]         rsp_data
);

  localparam int SETS = 2;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizer
  // The port's reset comes across the spine from the top's synchronizer, so we release
  // it again here and only these two flops see the port. The top holds its own core
  // logic in reset for the same two cycles.
  logic reset_n;

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // No request while the lane is in reset
  // The port term keeps the check quiet at the first edge of simulations that start
  // from random flop values.
  always_ff @(posedge core_clk) begin
    assert (!rst_n || reset_n || !(req_write || req_read || req_coef_load));
  end

  // Request register
  logic                              write_valid;
  logic                              read_valid;
  logic                              read_pass;
  logic                              read_set;
  logic                              coef_load;
  logic [BANK_BITS-1:0]              write_bank;
  logic [ADDR_BITS-1:0]              write_addr;
  logic [SLICE_BITS-1:0]             write_data;
  logic [BANK_BITS-1:0]              read_bank;
  logic [SOURCES-1:0][SLOT_BITS-1:0] read_slots;
  logic [WORD_BITS-1:0]              read_word;
  logic                              coef_set;
  logic [BANK_BITS-1:0]              coef_source;
  logic                              coef_used;
  logic [7:0]                        coef_q;
  logic [7:0]                        coef_r;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      coef_load <= 1'b0;
    end else begin
      write_valid <= req_write;
      read_valid <= req_read;
      coef_load <= req_coef_load;
    end
  end

  // Request fields
  // They are read only beside their valid bits, so they load only in a cycle with a
  // request. The enable comes straight from the top's request registers.
  logic request_enable;
  logic request_clk;

  assign request_enable = req_write || req_read || req_coef_load;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pass <= 1'b0;
      read_set <= 1'b0;
    end else begin
      read_pass <= req_read_pass;
      read_set <= req_read_set;
    end
  end

  always_ff @(posedge request_clk) begin
    write_bank <= req_write_bank;
    write_addr <= req_write_addr;
    write_data <= req_write_data;
    read_bank <= req_read_bank;
    read_slots <= req_read_slots;
    read_word <= req_read_word;
    coef_set <= req_coef_set;
    coef_source <= req_coef_source;
    coef_used <= req_coef_used;
    coef_q <= req_coef_q;
    coef_r <= req_coef_r;
  end

  // Lane clock
  // The gate opens for every edge at which a request or anything in flight acts, from
  // the edge after the request register takes it to the edge that clears rsp_valid.
  // It stands at the lane's clock root and sees early clock, so its enable is only an
  // OR of registers (lane_busy, below).
  logic lane_busy;
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Coefficient load stage
  // The load is decoded into one flop per set and source because each flop
  // drives a clock gate enable, which must come from a register.
  logic [SETS-1:0][SOURCES-1:0] coef_decode;
  logic [SETS-1:0][SOURCES-1:0] coef_select;
  logic                         load_used;
  logic [7:0][7:0]              coef_q_expanded;
  logic [7:0][7:0]              coef_r_expanded;
  logic [7:0][7:0]              load_q_matrix;
  logic [7:0][7:0]              load_r_matrix;

  for (genvar set_index = 0; set_index < SETS; set_index++) begin : g_decode_set
    for (genvar source = 0; source < SOURCES; source++) begin : g_decode_source
      assign coef_decode[set_index][source] = coef_load && (coef_set == 1'(set_index)) && (coef_source == BANK_BITS'(source));
    end
  end

  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_select <= '0;
    end else begin
      coef_select <= coef_decode;
    end
  end

  // Matrix expansion
  // We expand the matrices ahead of the load register, so that the broadcast into the
  // sets starts at a register and not behind the expansion's XOR levels.
  gf_matrix u_q_matrix (
    .coefficient (coef_q),
    .matrix      (coef_q_expanded)
  );

  gf_matrix u_r_matrix (
    .coefficient (coef_r),
    .matrix      (coef_r_expanded)
  );

  // An absent source gets zero Q and R as well as zero P
  // The zero is applied behind the expansion, which keeps coef_used's fanout out of
  // the path through the XOR levels.
  always_ff @(posedge lane_clk) begin
    load_used <= coef_used;
    load_q_matrix <= coef_used ? coef_q_expanded : '0;
    load_r_matrix <= coef_used ? coef_r_expanded : '0;
  end

  // Coefficient sets
  // A load reaches its set on the third edge after the request, when a read issued
  // in the same cycle is still in its read-data stage, so that read already uses it.
  logic [SETS-1:0][SOURCES-1:0]            coef_present;
  logic [SETS-1:0][SOURCES-1:0][7:0][7:0]  coef_q_matrix;
  logic [SETS-1:0][SOURCES-1:0][7:0][7:0]  coef_r_matrix;

  for (genvar set_index = 0; set_index < SETS; set_index++) begin : g_set
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      logic            coef_clk;
      logic            present;
      logic [7:0][7:0] q_matrix;
      logic [7:0][7:0] r_matrix;

      clock_gate u_coef_gate (
        .clk         (lane_clk),
        .enable      (coef_select[set_index][source]),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
      );

      always_ff @(posedge coef_clk) begin
        present <= load_used;
        q_matrix <= load_q_matrix;
        r_matrix <= load_r_matrix;
      end

      assign coef_present[set_index][source] = present;
      assign coef_q_matrix[set_index][source] = q_matrix;
      assign coef_r_matrix[set_index][source] = r_matrix;
    end
  end

  // Bank access
  // A write takes its bank even if a read arrives in the same cycle, which the
  // scheduler never issues.
  logic [SOURCES-1:0]                 bank_write;
  logic [SOURCES-1:0]                 bank_read;
  logic [SOURCES-1:0][SLICE_BITS-1:0] bank_rdata;

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_bank
    logic [ADDR_BITS-1:0] bank_addr;

    assign bank_write[bank] = write_valid && (write_bank == BANK_BITS'(bank));
    assign bank_read[bank] = read_valid && (read_pass || (read_bank == BANK_BITS'(bank))) && !bank_write[bank];
    assign bank_addr = bank_write[bank] ? write_addr : {read_slots[bank], read_word};

    bank_sram u_bank (
      .clk    (lane_clk),
      .enable (bank_write[bank] || bank_read[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_addr),
      .wdata  (write_data),
      .rdata  (bank_rdata[bank])
    );
  end

  // SRAM stage
  logic [SOURCES-1:0]   sram_read;
  logic                 sram_valid;
  logic                 sram_pass;
  logic                 sram_set;
  logic [BANK_BITS-1:0] sram_bank;

  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_read <= '0;
      sram_valid <= 1'b0;
      sram_pass <= 1'b0;
    end else begin
      sram_read <= bank_read;
      sram_valid <= read_valid;
      sram_pass <= read_valid && read_pass;
    end
  end

  always_ff @(posedge lane_clk) begin
    sram_set <= read_set;
    sram_bank <= read_bank;
  end

  // Read-data registers
  // The SRAM output is late at the slow corner, so it goes into these registers
  // with no logic in between.
  logic [SOURCES-1:0][SLICE_BITS-1:0] read_data;

  for (genvar bank = 0; bank < SOURCES; bank++) begin : g_read_data
    logic                  read_clk;
    logic [SLICE_BITS-1:0] word;

    clock_gate u_read_gate (
      .clk         (lane_clk),
      .enable      (sram_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= bank_rdata[bank];
    end

    assign read_data[bank] = word;
  end

  // Read-data stage
  logic               data_valid;
  logic               data_pass;
  logic               data_set;
  logic [SOURCES-1:0] data_select;

  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_pass <= 1'b0;
    end else begin
      data_valid <= sram_valid;
      data_pass <= sram_pass;
    end
  end

  always_ff @(posedge lane_clk) begin
    data_set <= sram_set;
    for (int bank = 0; bank < SOURCES; bank++) begin
      data_select[bank] <= !sram_pass && (sram_bank == BANK_BITS'(bank));
    end
  end

  // Multiply-accumulate
  // A data read goes through the P sum with only its own bank selected.
  logic [SOURCES-1:0]    p_select;
  logic [SLICE_BITS-1:0] mac_p;
  logic [SLICE_BITS-1:0] mac_q;
  logic [SLICE_BITS-1:0] mac_r;

  assign p_select = data_pass ? coef_present[data_set] : data_select;

  lane_mac u_mac (
    .data     (read_data),
    .p_select (p_select),
    .q_matrix (coef_q_matrix[data_set]),
    .r_matrix (coef_r_matrix[data_set]),
    .p        (mac_p),
    .q        (mac_q),
    .r        (mac_r)
  );

  // Result registers
  logic                  p_clk;
  logic                  qr_clk;
  logic [SLICE_BITS-1:0] result_p;
  logic [SLICE_BITS-1:0] result_q;
  logic [SLICE_BITS-1:0] result_r;

  clock_gate u_p_gate (
    .clk         (lane_clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  clock_gate u_qr_gate (
    .clk         (lane_clk),
    .enable      (data_pass),
    .test_enable (scan_en),
    .gated_clk   (qr_clk)
  );

  always_ff @(posedge p_clk) begin
    result_p <= mac_p;
  end

  always_ff @(posedge qr_clk) begin
    result_q <= mac_q;
    result_r <= mac_r;
  end

  // Response sequence
  // The response register loads on the cycle after response_load, which is set
  // one cycle ahead so that it can enable the response clock gate.
  logic result_valid;
  logic result_pass;
  logic send_q;
  logic response_load;

  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_pass <= 1'b0;
      send_q <= 1'b0;
      response_load <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      result_valid <= data_valid;
      result_pass <= data_pass;
      send_q <= result_pass;
      response_load <= data_valid || result_pass || send_q;
      rsp_valid <= response_load;
    end
  end

  // Response register
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (lane_clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (result_valid) begin
      rsp_data <= result_p;
    end else if (send_q) begin
      rsp_data <= result_q;
    end else begin
      rsp_data <= result_r;
    end
  end

  // Lane busy
  assign lane_busy = write_valid || read_valid || coef_load || (|coef_select)
                     || (|sram_read) || sram_valid || sram_pass || data_valid || data_pass
                     || result_valid || result_pass || send_q || response_load || rsp_valid;

endmodule
