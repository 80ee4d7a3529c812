// Sizes shared by the top and the parity lane
package mirror_engine_pkg;

  // Sizing parameter, settled at the first synthesis
  localparam int SOURCES = 4;

  // Lanes and banks
  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int WORDS = 128;
  localparam int SLOT_BITS = 2;
  localparam int WORD_BITS = 7;
  localparam int ADDR_BITS = SLOT_BITS + WORD_BITS;
  localparam int BANK_BITS = 3;
  localparam int SLICE_BITS = 64;

  // Host and partner streams
  localparam int BEAT_BITS = LANES * SLICE_BITS;
  localparam int COMMAND_BITS = 48;
  localparam int M_TUSER_BITS = 33;
  localparam int TAG_BITS = 16;

  // Link beat: eight PHY lanes of four 9-bit symbols
  localparam int PHY_LANES = 8;
  localparam int SYMBOLS = 32;
  localparam int PHY_BITS = SYMBOLS * 9;
  localparam int SEQ_BITS = 8;

  // Frames
  localparam int DATA_FRAME_BEATS = 32;
  localparam int DELTA_FRAME_WORDS = 11;
  localparam int DATA_FRAMES_PER_SEGMENT = WORDS / DATA_FRAME_BEATS;
  localparam int DELTA_FRAMES_PER_STRIPE = (WORDS + DELTA_FRAME_WORDS - 1) / DELTA_FRAME_WORDS;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int TOP_OWN_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

endpackage
