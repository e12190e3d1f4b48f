// Correlator feed of the lane: decision signs of the last stream carried to the slice of their block.
module lane_feed
  import mactan_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       sliced,
  input  logic [2*TAP_SYMBOLS-1:0]   tap_code,
  input  logic [TAP_SYMBOLS-1:0]     tap_written,
  input  logic                       delay_write,
  input  logic [SYMBOLS-1:0]         error_negative,
  output logic                       feed_valid,
  output logic [SYMBOLS-1:0]         feed_error,
  output logic [SYMBOLS-1:0]         feed_decision
);

  // The stream registers the taps of block X at the slice of X - 6, so six
  // block-time stages bring them to the slice of X.
  localparam int CARRY_STAGES = 6;
  localparam int HOLD_BLOCKS = 10;

  logic                 block_clock;
  logic [SYMBOLS-1:0]   tap_sign;
  logic [SYMBOLS-1:0]   carry_sign [CARRY_STAGES];
  logic                 carry_written [CARRY_STAGES];
  logic [3:0]           hold;
  logic                 block_fresh;
  logic                 slice_fresh;

  clock_gate u_gate (
    .clk          (clk),
    .enable       (advance | ~rst_n),
    .test_enable  (scan_en),
    .gated_clock  (block_clock)
  );

  // DECISION SIGNS
  // Feed symbol i is tap i + 1. A sign bit is one for a negative level.
  for (genvar i = 0; i < SYMBOLS; i++) begin : g_sign
    assign tap_sign[i] = ~tap_code[2*(i + 1) + 1];
  end

  // CARRY
  always_ff @(posedge block_clock) begin
    carry_sign[0] <= tap_sign;
    for (int k = 1; k < CARRY_STAGES; k++) begin
      carry_sign[k] <= carry_sign[k - 1];
    end
  end

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      for (int k = 0; k < CARRY_STAGES; k++) begin
        carry_written[k] <= 1'b0;
      end
    end else begin
      carry_written[0] <= &tap_written[SYMBOLS:1];
      for (int k = 1; k < CARRY_STAGES; k++) begin
        carry_written[k] <= carry_written[k - 1];
      end
    end
  end

  // DELAY CHANGE
  // delay_write is high in the first cycle after the lane sees a new
  // feed_delay. The next 10 blocks sliced from then on are not fed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (delay_write) begin
      hold <= advance ? 4'(HOLD_BLOCKS - 1) : 4'(HOLD_BLOCKS);
    end else if (advance && hold != '0) begin
      hold <= hold - 4'd1;
    end
  end

  assign block_fresh = (hold == '0) && !delay_write;

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      slice_fresh <= 1'b0;
    end else begin
      slice_fresh <= block_fresh;
    end
  end

  // FEED WORD
  // Sent in the cycle after the slice of block X.
  assign feed_valid = sliced & slice_fresh & carry_written[CARRY_STAGES - 1];
  assign feed_error = error_negative;
  assign feed_decision = carry_sign[CARRY_STAGES - 1];

endmodule
