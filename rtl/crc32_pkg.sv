// CRC-32 of the link (polynomial 0x04C11DB7, byte 0 first, each byte MSB first)
package crc32_pkg;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // One payload beat of 32 bytes
  // The update is linear, so crc32_beat(c, d) = crc32_beat(c, 0) ^ crc32_beat(0, d).
  // The link units use that split to put a register between the data term and the
  // running value.
  function automatic logic [31:0] crc32_beat(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int b = 0; b < 32; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = value[31] ^ data[8*b+i];
        value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
      end
    end
    return value;
  endfunction

  // Bytes 0..11 of a non-payload beat, from the initial value
  function automatic logic [31:0] crc32_control(input logic [95:0] data);
    logic [31:0] value;
    logic        feedback;
    value = CRC_INIT;
    for (int b = 0; b < 12; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = value[31] ^ data[8*b+i];
        value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
      end
    end
    return value;
  endfunction

  // START header (beat bytes 16..23), the first bytes of the frame CRC
  function automatic logic [31:0] crc32_header(input logic [63:0] data);
    logic [31:0] value;
    logic        feedback;
    value = CRC_INIT;
    for (int b = 0; b < 8; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = value[31] ^ data[8*b+i];
        value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
      end
    end
    return value;
  endfunction

endpackage
