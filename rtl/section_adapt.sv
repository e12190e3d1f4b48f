// Sign-sign adaptation of one section: carried regressors, counts and steps.
module section_adapt
  import mactan_pkg::*;
(
  input  logic                           block_clock,
  input  logic                           rst_n,
  input  logic                           live,
  input  logic [2*TAP_SYMBOLS-1:0]       tap_code,
  input  logic [TAP_SYMBOLS-1:0]         tap_written,
  input  logic [GROUPS-1:0]              value_negative,
  input  logic                           state_negative,
  input  logic                           gain_negative,
  input  logic [SYMBOLS-1:0]             error_negative,
  input  logic                           adapt_enable,
  input  logic                           period_end,
  output logic                           gain_up,
  output logic                           gain_down,
  output logic                           decay_up,
  output logic                           decay_down,
  output logic                           delay_up,
  output logic                           delay_down
);

  // Regressors of block B travel from B - 5 (taps), B - 4 (state) and
  // B - 2 (values) to the count at B + 1. A cleared pipeline stage counts
  // as positive values and state and unwritten taps, which the carried
  // live flags reproduce without clearing the regressors themselves. The
  // delay count uses only the late, centre and early taps 4 j + 3 to 4 j + 5
  // of the last symbol of each group.
  localparam int TAP_STAGES = 6;
  localparam int STATE_STAGES = 4;
  localparam int VALUE_STAGES = 2;
  localparam int DELAY_TAPS = 3;
  localparam int EARLY_WEIGHT = 8;

  logic [TAP_STAGES-1:0] alive;
  logic [TAP_STAGES-1:0][GROUPS-1:0][DELAY_TAPS-1:0] tap_positive;
  logic [TAP_STAGES-1:0][GROUPS-1:0][DELAY_TAPS-1:0] tap_present;
  logic [STATE_STAGES-1:0] state_carried;
  logic [VALUE_STAGES-1:0][GROUPS-1:0] value_carried;
  logic started;

  // CARRIED REGRESSORS
  always_ff @(posedge block_clock) begin
    if (!live) begin
      alive <= '0;
    end else begin
      alive <= {alive[TAP_STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge block_clock) begin
    for (int j = 0; j < GROUPS; j++) begin
      for (int t = 0; t < DELAY_TAPS; t++) begin
        tap_positive[0][j][t] <= tap_code[2*(4*j+3+t)+1];
        tap_present[0][j][t] <= tap_written[4*j+3+t];
      end
    end
    for (int i = 1; i < TAP_STAGES; i++) begin
      tap_positive[i] <= tap_positive[i-1];
      tap_present[i] <= tap_present[i-1];
    end
    state_carried <= {state_carried[STATE_STAGES-2:0], state_negative};
    value_carried <= {value_carried[VALUE_STAGES-2:0], value_negative};
  end

  // COUNT CONTRIBUTIONS
  logic counted_alive;
  logic [GROUPS-1:0] tail_negative;
  logic signed [8:0] gain_contribution;
  logic signed [8:0] decay_contribution;
  logic signed [8:0] delay_contribution;

  assign counted_alive = alive[TAP_STAGES-1];
  assign tail_negative = value_carried[VALUE_STAGES-1] & {GROUPS{counted_alive}};

  // The gain and decay counts add 52 - 2 x (symbols whose product is -1),
  // and share the error count of each group.
  always_comb begin
    logic [5:0] gain_minus;
    logic [5:0] errors;
    logic [5:0] decay_minus;
    gain_minus = '0;
    errors = '0;
    for (int j = 0; j < GROUPS; j++) begin
      logic [2:0] group_errors;
      group_errors = 3'(error_negative[4*j]) + 3'(error_negative[4*j+1])
        + 3'(error_negative[4*j+2]) + 3'(error_negative[4*j+3]);
      errors = errors + 6'(group_errors);
      gain_minus = gain_minus + ((tail_negative[j] ^ gain_negative) ? 6'd4 - 6'(group_errors) : 6'(group_errors));
    end
    decay_minus = (state_carried[STATE_STAGES-1] && counted_alive) ? 6'(SYMBOLS) - errors : errors;
    gain_contribution = 9'(SYMBOLS) - 9'({gain_minus, 1'b0});
    decay_contribution = 9'(SYMBOLS) - 9'({decay_minus, 1'b0});
  end

  // The delay count subtracts sign(e) sign(g) sign(d) over the present taps
  // with weights 1, 1 and 8. A product is +1 in the count when the error
  // with gain and the decision differ in sign, so the contribution is
  // 2 x (weighted such products) - (weighted present taps).
  always_comb begin
    logic [4:0] present_near;
    logic [3:0] present_early;
    logic [4:0] plus_near;
    logic [3:0] plus_early;
    present_near = '0;
    present_early = '0;
    plus_near = '0;
    plus_early = '0;
    for (int j = 0; j < GROUPS; j++) begin
      logic error_gain_negative;
      error_gain_negative = error_negative[4*j+3] ^ gain_negative;
      for (int t = 0; t < DELAY_TAPS - 1; t++) begin
        present_near = present_near + 5'(tap_present[TAP_STAGES-1][j][t]);
        plus_near = plus_near + 5'(tap_present[TAP_STAGES-1][j][t]
          && (error_gain_negative == tap_positive[TAP_STAGES-1][j][t]));
      end
      present_early = present_early + 4'(tap_present[TAP_STAGES-1][j][DELAY_TAPS-1]);
      plus_early = plus_early + 4'(tap_present[TAP_STAGES-1][j][DELAY_TAPS-1]
        && (error_gain_negative == tap_positive[TAP_STAGES-1][j][DELAY_TAPS-1]));
    end
    if (counted_alive) begin
      delay_contribution = 9'({plus_near, 1'b0}) + 9'(plus_early) * 9'(2 * EARLY_WEIGHT)
        - 9'(present_near) - 9'(present_early) * 9'(EARLY_WEIGHT);
    end else begin
      delay_contribution = '0;
    end
  end

  // COUNTS
  // A step follows the sign of the count including this block. Saturation
  // keeps sign and zero, so the steps use the sums before saturation.
  logic counting;
  logic signed [COUNT_WIDTH-1:0] gain_count;
  logic signed [COUNT_WIDTH-1:0] decay_count;
  logic signed [COUNT_WIDTH-1:0] delay_count;
  logic signed [COUNT_WIDTH:0] gain_sum;
  logic signed [COUNT_WIDTH:0] decay_sum;
  logic signed [COUNT_WIDTH:0] delay_sum;

  function automatic logic signed [COUNT_WIDTH-1:0] saturated(input logic signed [COUNT_WIDTH:0] total);
    if (total[COUNT_WIDTH] != total[COUNT_WIDTH-1]) begin
      return {total[COUNT_WIDTH], {(COUNT_WIDTH - 1){!total[COUNT_WIDTH]}}};
    end
    return total[COUNT_WIDTH-1:0];
  endfunction

  // Block 0 has no counted block before it.
  assign counting = live && adapt_enable && started;
  assign gain_sum = (COUNT_WIDTH + 1)'(gain_count) + (COUNT_WIDTH + 1)'(gain_contribution);
  assign decay_sum = (COUNT_WIDTH + 1)'(decay_count) + (COUNT_WIDTH + 1)'(decay_contribution);
  assign delay_sum = (COUNT_WIDTH + 1)'(delay_count) + (COUNT_WIDTH + 1)'(delay_contribution);

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge block_clock) begin
    if (!counting || period_end) begin
      gain_count <= '0;
      decay_count <= '0;
      delay_count <= '0;
    end else begin
      gain_count <= saturated(gain_sum);
      decay_count <= saturated(decay_sum);
      delay_count <= saturated(delay_sum);
    end
  end

  // STEPS
  logic stepping;

  assign stepping = counting && period_end;
  assign gain_up = stepping && !gain_sum[COUNT_WIDTH] && gain_sum != '0;
  assign gain_down = stepping && gain_sum[COUNT_WIDTH];
  assign decay_up = stepping && !decay_sum[COUNT_WIDTH] && decay_sum != '0;
  assign decay_down = stepping && decay_sum[COUNT_WIDTH];
  assign delay_up = stepping && !delay_sum[COUNT_WIDTH] && delay_sum != '0;
  assign delay_down = stepping && delay_sum[COUNT_WIDTH];

endmodule
