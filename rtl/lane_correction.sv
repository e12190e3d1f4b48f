// Correction register: the rounded and saturated sum of the section values of the next block.
module lane_correction
  import mactan_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          advance,
  input  logic [NUM_SECTIONS*GROUPS*VALUE_WIDTH-1:0]    section_value,
  output logic [GROUPS*CORRECTION_WIDTH-1:0]            correction
);

  // Three guard bits hold the sum of up to five sections and the rounding term.
  localparam int SUM_BITS = VALUE_WIDTH + 3;
  localparam int ROUNDED_BITS = SUM_BITS - 6;
  localparam int CORRECTION_MAX = (1 << (CORRECTION_WIDTH - 1)) - 1;
  localparam int CORRECTION_MIN = -(1 << (CORRECTION_WIDTH - 1));

  logic block_clock;
  logic [GROUPS*CORRECTION_WIDTH-1:0] correction_next;

  clock_gate u_gate (
    .clk          (clk),
    .enable       (advance | ~rst_n),
    .test_enable  (scan_en),
    .gated_clock  (block_clock)
  );

  // SUM, ROUND AND SATURATE
  // Disabled sections present zero, so every section enters the sum.
  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    logic signed [VALUE_WIDTH-1:0] value [NUM_SECTIONS];
    logic signed [SUM_BITS-1:0] sum;
    logic signed [ROUNDED_BITS-1:0] rounded;

    for (genvar s = 0; s < NUM_SECTIONS; s++) begin : g_section
      assign value[s] = section_value[VALUE_WIDTH*(GROUPS*s + j) +: VALUE_WIDTH];
    end

    always_comb begin
      sum = SUM_BITS'(32);
      for (int s = 0; s < NUM_SECTIONS; s++) begin
        sum = sum + SUM_BITS'(value[s]);
      end
    end

    assign rounded = sum[SUM_BITS-1:6];

    assign correction_next[CORRECTION_WIDTH*j +: CORRECTION_WIDTH] =
        (rounded > ROUNDED_BITS'(CORRECTION_MAX)) ? CORRECTION_WIDTH'(CORRECTION_MAX)
      : (rounded < ROUNDED_BITS'(CORRECTION_MIN)) ? CORRECTION_WIDTH'(CORRECTION_MIN)
      : rounded[CORRECTION_WIDTH-1:0];
  end

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= correction_next;
    end
  end

endmodule
