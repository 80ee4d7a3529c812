// Lane reader: turns the scheduler's read jobs into lane requests, in frame order
//
// A job loads a stripe's coefficients into one set, reads the 32 words of one data
// frame from one bank, or reads the words of one delta frame from every bank as a
// pass. Each read reserves its transmit lane FIFO entries (one for a data read, three
// for a pass) when it is planned, and the reservation ends when the response is pushed.
// The plan is registered one cycle ahead of the request register so that ingest knows
// which cycles are free for its writes. A coefficient load waits until no pass read of
// its set is left before the lane's read-data register, and the scheduler asks here
// whether a frame still has reads queued or in the lane before it takes its acknowledge.
module lane_reader
  import mirror_engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,

  // Jobs in frame order
  input  logic                         job_push,
  input  logic                         job_load,
  input  logic                         job_pass,
  input  logic [SLOT_BITS-1:0]         job_entry,
  input  logic                         job_set,
  input  logic [BANK_BITS-1:0]         job_bank,
  input  logic [3:0]                   job_index,
  input  logic [SEQ_BITS-1:0]          job_seq,
  output logic                         job_space,

  // Frame that an acknowledge would cover next
  input  logic [SEQ_BITS-1:0]          check_seq,
  output logic                         check_busy,

  // Stripe table lookup
  output logic [SLOT_BITS-1:0]         lookup_entry,
  output logic [BANK_BITS-1:0]         lookup_source,
  input  logic [SOURCES*SLOT_BITS-1:0] lookup_slots,
  input  logic                         lookup_used,
  input  logic [7:0]                   lookup_q,
  input  logic [7:0]                   lookup_r,

  // Transmit lane FIFO
  input  logic [5:0]                   lane_free,
  input  logic                         lane_push,

  // Ingest has a beat for the banks
  input  logic                         write_pending,

  // Lane requests
  output logic                         read_next,
  output logic                         read,
  output logic                         read_pass,
  output logic                         read_set,
  output logic [BANK_BITS-1:0]         read_bank,
  output logic [SOURCES*SLOT_BITS-1:0] read_slots,
  output logic [WORD_BITS-1:0]         read_word,
  output logic                         coef_load,
  output logic                         coef_set,
  output logic [BANK_BITS-1:0]         coef_source,
  output logic                         coef_used,
  output logic [7:0]                   coef_q,
  output logic [7:0]                   coef_r,

  output logic                         idle
);

  localparam int JOBS = 4;
  localparam int JOB_BITS = 1 + 1 + SLOT_BITS + 1 + BANK_BITS + 4 + SEQ_BITS;

  // Job queue
  logic [JOB_BITS-1:0] jobs [JOBS];
  logic [2:0]          job_write;
  logic [2:0]          job_read;
  logic                job_empty;
  logic                take;
  logic [JOBS-1:0]     queued;

  assign job_empty = (job_write == job_read);
  assign job_space = (job_write - job_read) != 3'(JOBS);

  // Queue pointers
  // The reset also opens the gates of flops that have one. A reset that is already low
  // at power-on has no falling edge, and simulation applies it only at a clock edge.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (flush || job_push || take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
    end else if (flush) begin
      job_write <= '0;
      job_read <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 3'd1;
      end
      if (take) begin
        job_read <= job_read + 3'd1;
      end
    end
  end

  // Occupied queue rows, kept apart for the acknowledge check
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int row = 0; row < JOBS; row++) begin
        if (flush) begin
          queued[row] <= 1'b0;
        end else if (job_push && job_write[1:0] == 2'(row)) begin
          queued[row] <= 1'b1;
        end else if (take && job_read[1:0] == 2'(row)) begin
          queued[row] <= 1'b0;
        end
      end
    end
  end

  // Queue rows
  for (genvar row = 0; row < JOBS; row++) begin : g_job
    logic [JOB_BITS-1:0] job;
    logic                job_clk;

    clock_gate u_job_gate (
      .clk         (core_clk),
      .enable      (job_push && (job_write[1:0] == 2'(row))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job <= {job_load, job_pass, job_entry, job_set, job_bank, job_index, job_seq};
    end

    assign jobs[row] = job;
  end

  // Next job
  logic                 next_load;
  logic                 next_pass;
  logic [SLOT_BITS-1:0] next_entry;
  logic                 next_set;
  logic [BANK_BITS-1:0] next_bank;
  logic [3:0]           next_index;
  logic [WORD_BITS-1:0] next_word;
  logic [4:0]           next_left;
  logic [SEQ_BITS-1:0]  next_seq;

  assign {next_load, next_pass, next_entry, next_set, next_bank, next_index, next_seq} = jobs[job_read[1:0]];

  // Delta frame f starts at word 11f and the last one holds 7 words
  always_comb begin
    if (next_pass) begin
      next_word = WORD_BITS'({next_index, 3'b000}) + WORD_BITS'({next_index, 1'b0}) + WORD_BITS'(next_index);
      next_left = (next_index == 4'(DELTA_FRAMES_PER_STRIPE - 1)) ? 5'd6 : 5'(DELTA_FRAME_WORDS - 1);
    end else begin
      next_word = {next_index[1:0], 5'b00000};
      next_left = 5'(DATA_FRAME_BEATS - 1);
    end
    if (next_load) begin
      next_left = 5'(SOURCES - 1);
    end
  end

  // Active job
  logic                 active;
  logic                 active_load;
  logic                 active_pass;
  logic [SLOT_BITS-1:0] active_entry;
  logic                 active_set;
  logic [BANK_BITS-1:0] active_bank;
  logic [WORD_BITS-1:0] active_word;
  logic [4:0]           active_left;
  logic [BANK_BITS-1:0] active_source;
  logic [SEQ_BITS-1:0]  active_seq;

  // Reservation against the free entries of the lane FIFO
  logic [5:0] outstanding;
  logic [6:0] needed;
  logic [2:0] gap;
  logic       step_read;
  logic       step_load;
  logic       last_step;

  // Pass reads of each set, from the plan register to the lane's read-data register
  logic [4:0] set_reads [2];
  logic       set_busy;

  assign set_busy = |set_reads[active_set];

  assign needed = 7'(outstanding) + (active_pass ? 7'd3 : 7'd1);
  assign step_read = active && !active_load && !flush && (gap == 3'd0) && (7'(lane_free) >= needed);
  assign step_load = active && active_load && !flush && !set_busy;
  assign last_step = (step_read || step_load) && (active_left == '0);
  assign take = (!active || last_step) && !job_empty && !flush;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      outstanding <= '0;
      gap <= '0;
    end else begin
      if (flush) begin
        active <= 1'b0;
      end else if (take) begin
        active <= 1'b1;
      end else if (last_step) begin
        active <= 1'b0;
      end

      // A pass read keeps the response port for three cycles. While ingest has beats
      // waiting, it leaves two more cycles, so that ingest keeps four bank cycles in five
      // and the data FIFO still fills while a pass runs beside a data frame.
      if (step_read && active_pass) begin
        gap <= write_pending ? 3'd4 : 3'd2;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      outstanding <= outstanding + (step_read ? (active_pass ? 6'd3 : 6'd1) : 6'd0) - 6'(lane_push);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_reads[0] <= '0;
      set_reads[1] <= '0;
    end else begin
      for (int set_index = 0; set_index < 2; set_index++) begin
        set_reads[set_index] <= {set_reads[set_index][3:0], step_read && active_pass && (active_set == 1'(set_index))};
      end
    end
  end

  // Job taken, then its position as it steps
  logic take_clk;
  logic step_clk;

  clock_gate u_take_gate (
    .clk         (core_clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (take || step_read || step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_load <= 1'b0;
      active_pass <= 1'b0;
    end else begin
      active_load <= next_load;
      active_pass <= next_pass;
    end
  end

  always_ff @(posedge take_clk) begin
    active_entry <= next_entry;
    active_set <= next_set;
    active_bank <= next_bank;
    active_seq <= next_seq;
  end

  always_ff @(posedge step_clk) begin
    if (take) begin
      active_word <= next_word;
      active_left <= next_left;
      active_source <= '0;
    end else begin
      if (step_read) begin
        active_word <= active_word + 1'b1;
        active_left <= active_left - 1'b1;
      end
      if (step_load) begin
        active_source <= active_source + 1'b1;
        active_left <= active_left - 1'b1;
      end
    end
  end

  assign lookup_entry = active_entry;
  assign lookup_source = active_source;

  // Read plan, one cycle ahead of the request register
  logic                         plan_pass;
  logic                         plan_set;
  logic [BANK_BITS-1:0]         plan_bank;
  logic [SOURCES*SLOT_BITS-1:0] plan_slots;
  logic [WORD_BITS-1:0]         plan_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next <= 1'b0;
      read <= 1'b0;
      coef_load <= 1'b0;
    end else begin
      read_next <= step_read;
      read <= read_next;
      coef_load <= step_load;
    end
  end

  logic plan_clk;
  logic request_clk;
  logic coef_clk;

  clock_gate u_plan_gate (
    .clk         (core_clk),
    .enable      (step_read),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (read_next),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_coef_gate (
    .clk         (core_clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_pass <= active_pass;
    plan_set <= active_set;
    plan_bank <= active_bank;
    plan_slots <= lookup_slots;
    plan_word <= active_word;
  end

  always_ff @(posedge request_clk) begin
    read_pass <= plan_pass;
    read_set <= plan_set;
    read_bank <= plan_bank;
    read_slots <= plan_slots;
    read_word <= plan_word;
  end

  always_ff @(posedge coef_clk) begin
    coef_set <= active_set;
    coef_source <= active_source;
    coef_used <= lookup_used;
    coef_q <= lookup_q;
    coef_r <= lookup_r;
  end

  assign idle = !active && job_empty && (outstanding == '0);

  // Frames with reads queued, running or still in the lane
  // The last job's reads stay in the lane for 10 cycles after its last step (plan,
  // request register, then the lane up to its response), and no read job is shorter.
  logic [3:0]          tail_timer;
  logic [SEQ_BITS-1:0] tail_seq;
  logic [JOBS-1:0]     queued_match;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_timer <= '0;
    end else if (last_step && !active_load) begin
      tail_timer <= 4'd10;
    end else if (tail_timer != '0) begin
      tail_timer <= tail_timer - 4'd1;
    end
  end

  logic tail_clk;

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (last_step && !active_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_seq <= active_seq;
  end

  for (genvar row = 0; row < JOBS; row++) begin : g_check
    assign queued_match[row] = queued[row] && !jobs[row][JOB_BITS-1] && (jobs[row][SEQ_BITS-1:0] == check_seq);
  end

  assign check_busy = (|queued_match)
                   || (active && !active_load && (active_seq == check_seq))
                   || ((tail_timer != '0) && (tail_seq == check_seq));

endmodule
