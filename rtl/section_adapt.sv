// Sign-sign adaptation of one section: carried regressors, copy, contributions, counts and steps.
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

  // Block B is copied at the slice of B + 1, its contributions are
  // registered at B + 2, counted at B + 3 and a step follows at B + 4.
  // Regressors of block B travel from B - 5 (taps), B - 4 (state) and
  // B - 2 (values) to the copy at B + 1. A cleared pipeline stage counts
  // as positive values and state and unwritten taps, which the carried
  // live flags reproduce without clearing the regressors themselves. The
  // delay count uses only the late, centre and early taps 4 j + 3 to 4 j + 5
  // of the last symbol of each group.
  localparam int TAP_STAGES = 6;
  localparam int STATE_STAGES = 4;
  localparam int VALUE_STAGES = 2;
  localparam int DELAY_TAPS = 3;
  localparam int EARLY_WEIGHT = 8;
  localparam int WEIGHT_WIDTH = 5;
  localparam int CONTRIBUTION_WIDTH = 9;
  localparam int DELAY_BITS = GROUPS * DELAY_TAPS;

  logic on;
  logic started;
  logic [TAP_STAGES-1:0] alive;
  logic [DELAY_BITS-1:0] tap_sign;
  logic [DELAY_BITS-1:0] tap_mark;
  logic [TAP_STAGES-1:0][DELAY_BITS-1:0] tap_positive;
  logic [TAP_STAGES-1:0][DELAY_BITS-1:0] tap_present;
  logic [STATE_STAGES-1:0] state_carried;
  logic [VALUE_STAGES-1:0][GROUPS-1:0] value_carried;

  // Adaptation runs while the section and LANE_CTRL[8] are both set. Every
  // stage clears at an advance where it does not.
  assign on = live && adapt_enable;

  // Block 0 has no block before it to copy.
  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // CARRIED REGRESSORS
  always_ff @(posedge block_clock) begin
    if (!live) begin
      alive <= '0;
    end else begin
      alive <= {alive[TAP_STAGES-2:0], 1'b1};
    end
  end

  // Tap t of group j, t = 0, 1, 2 for late, centre and early, is bit 3 j + t.
  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    for (genvar t = 0; t < DELAY_TAPS; t++) begin : g_tap
      assign tap_sign[DELAY_TAPS*j+t] = tap_code[2*(4*j+3+t)+1];
      assign tap_mark[DELAY_TAPS*j+t] = tap_written[4*j+3+t];
    end
  end

  always_ff @(posedge block_clock) begin
    tap_positive[0] <= tap_sign;
    tap_present[0] <= tap_mark;
    for (int i = 1; i < TAP_STAGES; i++) begin
      tap_positive[i] <= tap_positive[i-1];
      tap_present[i] <= tap_present[i-1];
    end
    state_carried <= {state_carried[STATE_STAGES-2:0], state_negative};
    value_carried <= {value_carried[VALUE_STAGES-2:0], value_negative};
  end

  // REGRESSOR TERMS
  // The regressors of block B and sign(g) of the table active at the copy
  // advance are all local, so the copy takes them already combined: the
  // tail sign with the gain sign for each group, the state sign, and for
  // each group the weighted tap sum sign(g) (sign(d_late) + sign(d_centre)
  // + 8 sign(d_early)) over the present taps, from -10 to 10.
  logic block_alive;
  logic [GROUPS-1:0] tail_gain_negative;
  logic block_state_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] tap_weight;

  assign block_alive = alive[TAP_STAGES-1];
  assign tail_gain_negative = (value_carried[VALUE_STAGES-1] & {GROUPS{block_alive}}) ^ {GROUPS{gain_negative}};
  assign block_state_negative = state_carried[STATE_STAGES-1] && block_alive;

  for (genvar j = 0; j < GROUPS; j++) begin : g_weight
    logic [DELAY_TAPS-1:0] present;
    logic [DELAY_TAPS-1:0] negative;
    logic signed [WEIGHT_WIDTH-1:0] near_late;
    logic signed [WEIGHT_WIDTH-1:0] near_centre;
    logic signed [WEIGHT_WIDTH-1:0] early;
    assign present = tap_present[TAP_STAGES-1][DELAY_TAPS*j+:DELAY_TAPS] & {DELAY_TAPS{block_alive}};
    assign negative = ~tap_positive[TAP_STAGES-1][DELAY_TAPS*j+:DELAY_TAPS] ^ {DELAY_TAPS{gain_negative}};
    assign near_late = !present[0] ? '0 : negative[0] ? -WEIGHT_WIDTH'(1) : WEIGHT_WIDTH'(1);
    assign near_centre = !present[1] ? '0 : negative[1] ? -WEIGHT_WIDTH'(1) : WEIGHT_WIDTH'(1);
    assign early = !present[2] ? '0 : negative[2] ? -WEIGHT_WIDTH'(EARLY_WEIGHT) : WEIGHT_WIDTH'(EARLY_WEIGHT);
    assign tap_weight[j] = near_late + near_centre + early;
  end

  // COPY, B + 1
  // The error signs come from the slice registers in the north band, so
  // they get a cycle of their own into the section.
  logic copy_valid;
  logic copy_last;
  logic [SYMBOLS-1:0] copy_error;
  logic [GROUPS-1:0] copy_tail_gain_negative;
  logic copy_state_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] copy_weight;

  always_ff @(posedge block_clock) begin
    if (!on) begin
      copy_valid <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_valid <= started;
      copy_last <= started && period_end;
    end
  end

  always_ff @(posedge block_clock) begin
    copy_error <= error_negative;
    copy_tail_gain_negative <= tail_gain_negative;
    copy_state_negative <= block_state_negative;
    copy_weight <= tap_weight;
  end

  // CONTRIBUTIONS
  logic signed [CONTRIBUTION_WIDTH-1:0] gain_term;
  logic signed [CONTRIBUTION_WIDTH-1:0] decay_term;
  logic signed [CONTRIBUTION_WIDTH-1:0] delay_term;

  // Number of ones in a 64-bit word, added as a balanced tree so that the
  // depth grows with the logarithm of the width.
  function automatic logic [6:0] ones(input logic [63:0] bits);
    logic [1:0] pairs [32];
    logic [2:0] fours [16];
    logic [3:0] eights [8];
    logic [4:0] sixteens [4];
    logic [5:0] halves [2];
    for (int i = 0; i < 32; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      fours[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      eights[i] = 4'(fours[2*i]) + 4'(fours[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      sixteens[i] = 5'(eights[2*i]) + 5'(eights[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 6'(sixteens[2*i]) + 6'(sixteens[2*i+1]);
    end
    return 7'(halves[0]) + 7'(halves[1]);
  endfunction

  // GAIN AND DECAY CONTRIBUTIONS
  // Each is 52 - 2 x (symbols whose product is -1).
  logic [SYMBOLS-1:0] gain_product_negative;
  logic [6:0] gain_minus;
  logic [6:0] errors;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
    assign gain_product_negative[k] = copy_error[k] ^ copy_tail_gain_negative[k/4];
  end

  assign gain_minus = ones(64'(gain_product_negative));
  assign errors = ones(64'(copy_error));
  assign gain_term = CONTRIBUTION_WIDTH'(SYMBOLS) - CONTRIBUTION_WIDTH'({gain_minus, 1'b0});

  always_comb begin
    if (copy_state_negative) begin
      decay_term = CONTRIBUTION_WIDTH'({errors, 1'b0}) - CONTRIBUTION_WIDTH'(SYMBOLS);
    end else begin
      decay_term = CONTRIBUTION_WIDTH'(SYMBOLS) - CONTRIBUTION_WIDTH'({errors, 1'b0});
    end
  end

  // DELAY CONTRIBUTION
  // Minus sign(e) times the weighted tap sum of each group, for the error
  // of the group's last symbol. A negation is the inverted sum plus one, and
  // the ones are counted with the errors that are not negative.
  logic [15:0][CONTRIBUTION_WIDTH-1:0] delay_part;
  logic [GROUPS-1:0] error_positive;

  always_comb begin
    delay_part = '0;
    for (int j = 0; j < GROUPS; j++) begin
      error_positive[j] = !copy_error[4*j+3];
      delay_part[j] = CONTRIBUTION_WIDTH'($signed(copy_weight[j] ^ {WEIGHT_WIDTH{error_positive[j]}}));
    end
    delay_part[GROUPS] = CONTRIBUTION_WIDTH'(ones(64'(error_positive)));
  end

  // The 14 parts are added as a balanced tree.
  always_comb begin
    logic [CONTRIBUTION_WIDTH-1:0] pairs [8];
    logic [CONTRIBUTION_WIDTH-1:0] fours [4];
    logic [CONTRIBUTION_WIDTH-1:0] halves [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = delay_part[2*i] + delay_part[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      fours[i] = pairs[2*i] + pairs[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = fours[2*i] + fours[2*i+1];
    end
    delay_term = halves[0] + halves[1];
  end

  // CONTRIBUTION, B + 2
  // An invalid copy contributes zero and never ends a period.
  logic contribution_last;
  logic signed [CONTRIBUTION_WIDTH-1:0] gain_contribution;
  logic signed [CONTRIBUTION_WIDTH-1:0] decay_contribution;
  logic signed [CONTRIBUTION_WIDTH-1:0] delay_contribution;

  always_ff @(posedge block_clock) begin
    if (!on || !copy_valid) begin
      contribution_last <= 1'b0;
      gain_contribution <= '0;
      decay_contribution <= '0;
      delay_contribution <= '0;
    end else begin
      contribution_last <= copy_last;
      gain_contribution <= gain_term;
      decay_contribution <= decay_term;
      delay_contribution <= delay_term;
    end
  end

  // COUNT, B + 3
  // The last block of a period closes the final counts and the counts
  // restart at zero with the next block. Only the sign of a final count is
  // used, and saturation keeps sign and zero, so the directions are kept
  // from the sums before saturation.
  localparam int LOW_WIDTH = CONTRIBUTION_WIDTH;
  localparam int HIGH_WIDTH = COUNT_WIDTH - LOW_WIDTH;
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MAX = {1'b0, {(HIGH_WIDTH - 1){1'b1}}};
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MIN = {1'b1, {(HIGH_WIDTH - 1){1'b0}}};

  typedef struct packed {
    logic positive;
    logic negative;
    logic [COUNT_WIDTH-1:0] count;
  } accumulation;

  // The low bits add the contribution. The high bits of the count, one up
  // and one down are formed from the register alone and selected by the
  // carry of the low bits and the sign of the contribution, so the adder
  // is only as long as the contribution.
  function automatic accumulation accumulated(
    input logic [COUNT_WIDTH-1:0] count,
    input logic [CONTRIBUTION_WIDTH-1:0] contribution
  );
    logic [LOW_WIDTH:0] low;
    logic signed [HIGH_WIDTH-1:0] high;
    logic raise;
    logic lower;
    logic [HIGH_WIDTH-1:0] high_next;
    logic high_zero;
    logic overflow;
    logic underflow;
    accumulation result;
    low = {1'b0, count[LOW_WIDTH-1:0]} + {1'b0, contribution};
    high = count[COUNT_WIDTH-1:LOW_WIDTH];
    raise = low[LOW_WIDTH] && !contribution[CONTRIBUTION_WIDTH-1];
    lower = !low[LOW_WIDTH] && contribution[CONTRIBUTION_WIDTH-1];
    if (raise) begin
      high_next = high + 1'b1;
      high_zero = high == '1;
      overflow = high == HIGH_MAX;
      underflow = 1'b0;
    end else if (lower) begin
      high_next = high - 1'b1;
      high_zero = high == HIGH_WIDTH'(1);
      overflow = 1'b0;
      underflow = high == HIGH_MIN;
    end else begin
      high_next = high;
      high_zero = high == '0;
      overflow = 1'b0;
      underflow = 1'b0;
    end
    if (overflow) begin
      result.count = {1'b0, {(COUNT_WIDTH - 1){1'b1}}};
    end else if (underflow) begin
      result.count = {1'b1, {(COUNT_WIDTH - 1){1'b0}}};
    end else begin
      result.count = {high_next, low[LOW_WIDTH-1:0]};
    end
    result.negative = result.count[COUNT_WIDTH-1];
    result.positive = !result.count[COUNT_WIDTH-1] && !(high_zero && low[LOW_WIDTH-1:0] == '0);
    return result;
  endfunction

  logic [COUNT_WIDTH-1:0] gain_count;
  logic [COUNT_WIDTH-1:0] decay_count;
  logic [COUNT_WIDTH-1:0] delay_count;
  accumulation gain_next;
  accumulation decay_next;
  accumulation delay_next;
  logic step_pending;
  logic final_gain_positive;
  logic final_gain_negative;
  logic final_decay_positive;
  logic final_decay_negative;
  logic final_delay_positive;
  logic final_delay_negative;

  assign gain_next = accumulated(gain_count, gain_contribution);
  assign decay_next = accumulated(decay_count, decay_contribution);
  assign delay_next = accumulated(delay_count, delay_contribution);

  always_ff @(posedge block_clock) begin
    if (!on || contribution_last) begin
      gain_count <= '0;
      decay_count <= '0;
      delay_count <= '0;
    end else begin
      gain_count <= gain_next.count;
      decay_count <= decay_next.count;
      delay_count <= delay_next.count;
    end
  end

  always_ff @(posedge block_clock) begin
    if (!on) begin
      step_pending <= 1'b0;
      final_gain_positive <= 1'b0;
      final_gain_negative <= 1'b0;
      final_decay_positive <= 1'b0;
      final_decay_negative <= 1'b0;
      final_delay_positive <= 1'b0;
      final_delay_negative <= 1'b0;
    end else begin
      step_pending <= contribution_last;
      if (contribution_last) begin
        final_gain_positive <= gain_next.positive;
        final_gain_negative <= gain_next.negative;
        final_decay_positive <= decay_next.positive;
        final_decay_negative <= decay_next.negative;
        final_delay_positive <= delay_next.positive;
        final_delay_negative <= delay_next.negative;
      end
    end
  end

  // STEP, B + 4
  // A pending step is lost at an advance where adaptation is off.
  logic stepping;

  assign stepping = on && step_pending;
  assign gain_up = stepping && final_gain_positive;
  assign gain_down = stepping && final_gain_negative;
  assign decay_up = stepping && final_decay_positive;
  assign decay_down = stepping && final_decay_negative;
  assign delay_up = stepping && final_delay_positive;
  assign delay_down = stepping && final_delay_negative;

endmodule
