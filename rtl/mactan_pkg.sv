// Sizes and number formats shared by the lane and the top.
package mactan_pkg;

  // SIZING
  localparam int NUM_SECTIONS = 3;
  localparam int NUM_LANES = 8;
  localparam int NUM_STREAMS = NUM_SECTIONS + 1;
  localparam int FEED_STREAM = NUM_SECTIONS;

  // BLOCK
  localparam int SYMBOLS = 52;
  localparam int GROUPS = 13;
  localparam int SAMPLE_WIDTH = 8;
  localparam int BLOCK_WIDTH = SYMBOLS * SAMPLE_WIDTH;
  localparam int DECISION_BITS = 2 * SYMBOLS;
  localparam int HISTORY_DEPTH = 64;
  localparam int WINDOW_SYMBOLS = 3 * SYMBOLS;
  localparam int TAP_SYMBOLS = SYMBOLS + 2;

  // NUMBER FORMATS
  localparam int GAIN_WIDTH = 10;
  localparam int DECAY_WIDTH = 12;
  localparam int POWER_WIDTH = 12;
  localparam int TERM_WIDTH = 14;
  localparam int SUM_WIDTH = 18;
  localparam int STATE_WIDTH = 19;
  localparam int VALUE_WIDTH = 19;
  localparam int CORRECTION_WIDTH = 10;
  localparam int DELAY_WIDTH = 12;
  localparam int COUNT_WIDTH = 16;

  // LIMITS
  localparam int DELAY_MIN = 468;
  localparam int DELAY_MAX = 3200;
  localparam int TRACK_RANGE = 25;
  localparam int FEED_DELAY_MAX = 3137;
  localparam int DECAY_BOUND = 4064;
  localparam int GAIN_LIMIT = 511;
  localparam int POWERS_STEPS = 39;

  // CHAINS
  localparam int HOP_WIDTH = 3;
  localparam int OFFSET_WIDTH = 8;
  localparam int SCAN_CHAINS = 8;

endpackage
