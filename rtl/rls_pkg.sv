package rls_pkg;

  // sizing
  localparam int ROTATORS = 2;
  localparam int LANES = 8;
  localparam int PHASES = 2;
  localparam int TAPS = 10;
  localparam int FACTOR_ENTRIES = TAPS * (TAPS + 1) / 2;
  localparam int ROTATED_ENTRIES = PHASES * FACTOR_ENTRIES;
  localparam int ENTRIES = ROTATED_ENTRIES + PHASES * TAPS;
  localparam int UPDATE_CYCLES = (ROTATED_ENTRIES + ROTATORS - 1) / ROTATORS + 4;

  // word formats
  localparam int ENTRY_BITS = 20;
  localparam int ENTRY_INDEX_BITS = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int FRAME_WORDS = 256;
  localparam int TAP_OUT_BITS = 18;
  localparam int TAP_INDEX_BITS = 5;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
