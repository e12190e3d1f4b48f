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

  // Entries past the window read as unwritten, so a shift above 102 marks the
  // taps that fall outside it.
  localparam int LEVELS = 7;
  localparam int SPAN = TAP_SYMBOLS + (1 << LEVELS) - 1;

  // Each entry is {written, code}.
  logic [SPAN-1:0][2:0] window;
  logic [SPAN-1:0][2:0] current;
  logic [SPAN-1:0][2:0] shifted;

  // WINDOW ENTRIES
  for (genvar i = 0; i < SPAN; i++) begin : g_window
    if (i < WINDOW_SYMBOLS) begin : g_inside
      assign window[i] = {word_written[i / SYMBOLS], window_code[2*i +: 2]};
    end else begin : g_outside
      assign window[i] = '0;
    end
  end

  // SHIFT LEVELS
  always_comb begin
    current = window;
    for (int l = LEVELS - 1; l >= 0; l--) begin
      for (int i = 0; i < SPAN; i++) begin
        if (!shift[l]) begin
          shifted[i] = current[i];
        end else if (i + (1 << l) < SPAN) begin
          shifted[i] = current[i + (1 << l)];
        end else begin
          shifted[i] = '0;
        end
      end
      current = shifted;
    end
  end

  // TAPS
  for (genvar m = 0; m < TAP_SYMBOLS; m++) begin : g_tap
    assign tap_code[2*m +: 2] = current[m][1:0];
    assign tap_written[m] = current[m][2] & shift_valid;
  end

endmodule
