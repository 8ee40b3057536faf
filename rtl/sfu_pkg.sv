// Cashel-SFU shared constants

package sfu_pkg;

  // Exp2 coefficient copy
  localparam int EXP2_SEGMENTS = 32;
  localparam int COEF_WORDS = 128;
  localparam int COEF_INDEX_BITS = 7;
  localparam int SEGMENT_INDEX_BITS = 5;
  localparam int COEF_BITS = 48;

  // Rows and words
  localparam int LANES = 8;
  localparam int ELEMENT_BITS = 16;
  localparam int WORD_BITS = 128;
  localparam int ROW_WORDS_MAX = 256;
  localparam int ROW_LENGTH_MAX = 2048;
  localparam int INPUT_FIFO_WORDS = 8;

  // Row types
  localparam logic [1:0] TYPE_DATA = 2'b00;
  localparam logic [1:0] TYPE_GAMMA = 2'b01;
  localparam logic [1:0] TYPE_BETA = 2'b10;

  // Block-floating sums
  localparam int PART_SUM_BITS = 40;
  localparam int ROW_SUM_BITS = 43;
  localparam int ROW_MAX_BITS = 16;
  localparam int ROW_OFFSET_BITS = 32;
  localparam int SCALE_Y_BITS = 25;
  localparam int SCALE_EXP_BITS = 10;

  // Tile timing, in advancing cycles
  localparam int TILE_P1_LATENCY = 8;
  localparam int TILE_P2_LATENCY = 12;
  localparam int ROW_MAX_OFFSET = 1;
  localparam int ROW_OFFSET_OFFSET = 2;
  localparam int ROW_SCALE_OFFSET = 6;
  localparam int GAMMA_OFFSET = 8;
  localparam int BETA_OFFSET = 9;

  // Top scalar path, in advancing cycles
  localparam int REDUCTION_LATENCY = 5;
  localparam int SCALAR_LATENCY = 16;
  localparam int SCALAR_INTERVAL = 16;

  // Scan
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SCAN_CHAINS = LANES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
