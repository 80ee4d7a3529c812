// CRC-32 of the link (polynomial 0x04C11DB7, byte 0 first, each byte MSB first)
package crc32_pkg;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Update masks
  // Bit k of the result is the parity of {data, crc} under mask k. We find the masks at
  // elaboration by running the serial update on masks instead of bits, so that synthesis
  // sees one balanced XOR tree a bit rather than a chain of 256 steps.
  function automatic logic [31:0][287:0] crc_masks(input int bytes);
    logic [31:0][287:0] state;
    logic [287:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = 288'(1) << k;
    end
    for (int b = 0; b < bytes; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = state[31] ^ (288'(1) << (32 + 8 * b + i));
        for (int k = 31; k > 0; k--) begin
          state[k] = state[k-1] ^ (CRC_POLY[k] ? feedback : 288'(0));
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  localparam logic [31:0][287:0] BEAT_MASKS = crc_masks(32);
  localparam logic [31:0][287:0] CONTROL_MASKS = crc_masks(12);
  localparam logic [31:0][287:0] HEADER_MASKS = crc_masks(8);

  // One payload beat of 32 bytes
  // The update is linear, so crc32_beat(c, d) = crc32_beat(c, 0) ^ crc32_beat(0, d).
  // The link units use that split to put a register between the data term and the
  // running value.
  function automatic logic [31:0] crc32_beat(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = ^({data, crc} & BEAT_MASKS[k]);
    end
    return value;
  endfunction

  // Bytes 0..11 of a non-payload beat, from the initial value
  function automatic logic [31:0] crc32_control(input logic [95:0] data);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = ^({160'h0, data, CRC_INIT} & CONTROL_MASKS[k]);
    end
    return value;
  endfunction

  // START header (beat bytes 16..23), the first bytes of the frame CRC
  function automatic logic [31:0] crc32_header(input logic [63:0] data);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = ^({192'h0, data, CRC_INIT} & HEADER_MASKS[k]);
    end
    return value;
  endfunction

endpackage
