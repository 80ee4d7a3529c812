// Register block: configuration, status and error counters on the reg_ port
module register_block (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic        link_enable,
  output logic [15:0] replay_timeout,
  output logic [5:0]  window,
  output logic [4:0]  pause_mark,

  // Status
  input  logic        link_up,
  input  logic        tx_in_reset,
  input  logic        rx_in_reset,
  input  logic [5:0]  tracker_used,

  // Counter events, one-cycle pulses
  input  logic        crc_error,
  input  logic        nak_sent,
  input  logic        nak_received,
  input  logic        replay,
  input  logic        timeout,
  input  logic        control_crc_error,
  input  logic        rx_overflow,
  input  logic        restart,
  input  logic        segment_error
);

  localparam logic [31:0] ID = 32'h4D45_0001;
  localparam int COUNTERS = 9;

  // Addresses
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW         = 12'h010;
  localparam logic [11:0] ADDR_PAUSE_MARK     = 12'h014;

  // Request
  // The port's inputs arrive late in the cycle (the requester sits across the die), so
  // they are registered at the pins and decoded in the next cycle: reg_ack comes two
  // cycles after reg_req is first high. A request still high in the cycle after reg_ack
  // starts a new access, so the registered request is ignored for the two cycles in
  // which it can still show the request just answered.
  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      ack_q <= reg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  logic access;
  logic write;
  logic counter_hit;
  logic [4:0] counter_index;

  // Counters sit at 0x020 to 0x040, one word each
  assign access = req_q && !reg_ack && !ack_q;
  assign write = access && write_q;
  assign counter_index = addr_q[6:2] - 5'd8;
  assign counter_hit = (addr_q[11:7] == '0) && (addr_q[1:0] == 2'b00) && (addr_q[6:2] >= 5'd8) && (counter_index < 5'(COUNTERS));

  // Counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];

  assign events = {segment_error, restart, rx_overflow, control_crc_error, timeout, replay, nak_received, nak_sent, crc_error};

  // A clock gate for each counter, the configuration and the read data
  // The reset also opens every gate here. A reset that is already low at power-on has
  // no falling edge, and simulation applies it only at a clock edge.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] value;
    logic        clear;
    logic        count;
    logic        counter_clk;

    assign clear = write && counter_hit && (counter_index == 5'(index));
    assign count = events[index] && (value != '1);

    clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (clear || count || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A clear and an event in the same cycle leave the count at one
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= 32'(events[index]);
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counters[index] = value;
  end

  // Configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 1'b1;
      replay_timeout <= 16'd1024;
      window <= 6'd32;
      pause_mark <= 5'd10;
    end else begin
      case (addr_q)
        ADDR_CONTROL: begin
          link_enable <= wdata_q[0];
        end
        ADDR_REPLAY_TIMEOUT: begin
          replay_timeout <= wdata_q[15:0];
        end
        ADDR_WINDOW: begin
          window <= (wdata_q > 32'd32) ? 6'd32 : wdata_q[5:0];
        end
        ADDR_PAUSE_MARK: begin
          pause_mark <= (wdata_q > 32'd16) ? 5'd16 : wdata_q[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_ID: begin
        read_value = ID;
      end
      ADDR_CONTROL: begin
        read_value[0] = link_enable;
      end
      ADDR_STATUS: begin
        read_value[0] = link_up;
        read_value[1] = tx_in_reset;
        read_value[2] = rx_in_reset;
        read_value[9:4] = tracker_used;
      end
      ADDR_REPLAY_TIMEOUT: begin
        read_value[15:0] = replay_timeout;
      end
      ADDR_WINDOW: begin
        read_value[5:0] = window;
      end
      ADDR_PAUSE_MARK: begin
        read_value[4:0] = pause_mark;
      end
      default: begin
        if (counter_hit) begin
          read_value = counters[counter_index[3:0]];
        end
      end
    endcase
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= write_q ? '0 : read_value;
    end
  end

endmodule
