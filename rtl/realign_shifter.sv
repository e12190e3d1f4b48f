// Seven-level shifter that selects the 54 taps of a block from the 156-symbol window.
module realign_shifter
  import mactan_pkg::*;
(
  input  logic [2*WINDOW_SYMBOLS-1:0] window_code,
  input  logic [2:0]                  word_written,
  input  logic [6:0]                  shift,
  input  logic                        shift_valid,
  output logic [2*TAP_SYMBOLS-1:0]    tap_code,
  output logic [TAP_SYMBOLS-1:0]      tap_written
);

  logic [WINDOW_SYMBOLS-1:0]   window_written;
  logic [2*WINDOW_SYMBOLS-1:0] level6_code;
  logic [2*WINDOW_SYMBOLS-1:0] level5_code;
  logic [2*WINDOW_SYMBOLS-1:0] level4_code;
  logic [2*WINDOW_SYMBOLS-1:0] level3_code;
  logic [2*WINDOW_SYMBOLS-1:0] level2_code;
  logic [2*WINDOW_SYMBOLS-1:0] level1_code;
  logic [2*WINDOW_SYMBOLS-1:0] level0_code;
  logic [WINDOW_SYMBOLS-1:0]   level6_written;
  logic [WINDOW_SYMBOLS-1:0]   level5_written;
  logic [WINDOW_SYMBOLS-1:0]   level4_written;
  logic [WINDOW_SYMBOLS-1:0]   level3_written;
  logic [WINDOW_SYMBOLS-1:0]   level2_written;
  logic [WINDOW_SYMBOLS-1:0]   level1_written;
  logic [WINDOW_SYMBOLS-1:0]   level0_written;

  // WRITTEN FLAGS
  assign window_written = {{SYMBOLS{word_written[2]}}, {SYMBOLS{word_written[1]}}, {SYMBOLS{word_written[0]}}};

  // SHIFT LEVELS
  // Each level moves whole vectors and fills with zeros, so a shift above 102
  // marks the taps past the window as unwritten. The largest step comes
  // first, which leaves the later levels only the entries the taps can
  // still reach.
  assign level6_code = shift[6] ? (window_code >> 128) : window_code;
  assign level5_code = shift[5] ? (level6_code >> 64) : level6_code;
  assign level4_code = shift[4] ? (level5_code >> 32) : level5_code;
  assign level3_code = shift[3] ? (level4_code >> 16) : level4_code;
  assign level2_code = shift[2] ? (level3_code >> 8) : level3_code;
  assign level1_code = shift[1] ? (level2_code >> 4) : level2_code;
  assign level0_code = shift[0] ? (level1_code >> 2) : level1_code;

  assign level6_written = shift[6] ? (window_written >> 64) : window_written;
  assign level5_written = shift[5] ? (level6_written >> 32) : level6_written;
  assign level4_written = shift[4] ? (level5_written >> 16) : level5_written;
  assign level3_written = shift[3] ? (level4_written >> 8) : level4_written;
  assign level2_written = shift[2] ? (level3_written >> 4) : level3_written;
  assign level1_written = shift[1] ? (level2_written >> 2) : level2_written;
  assign level0_written = shift[0] ? (level1_written >> 1) : level1_written;

  // TAPS
  assign tap_code = level0_code[2*TAP_SYMBOLS-1:0];
  assign tap_written = level0_written[TAP_SYMBOLS-1:0] & {TAP_SYMBOLS{shift_valid}};

endmodule
