// Sign-sign adaptation of one section: carried regressors, copy, contributions, counts and steps.
module section_adapt
  import mactan_pkg::*;
(
  input  logic                           block_clock,
  input  logic                           live,
  input  logic                           restart,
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
  // Regressors of block B travel from B - 5 (taps, sign of the table gain),
  // B - 4 (state) and B - 2 (values) to the copy at B + 1, beside its
  // regressor-valid flag. The delay count uses only the late, centre and
  // early taps 4 j + 3 to 4 j + 5 of the last symbol of each group.
  localparam int TAP_STAGES = 6;
  localparam int STATE_STAGES = 4;
  localparam int VALUE_STAGES = 2;
  localparam int DELAY_TAPS = 3;
  localparam int EARLY_WEIGHT = 8;
  localparam int WEIGHT_WIDTH = 5;
  localparam int DELAY_BITS = GROUPS * DELAY_TAPS;

  logic on;
  logic taps_complete;
  logic [TAP_STAGES-1:0] regressor_valid;
  logic [TAP_STAGES-1:0] gain_carried;
  logic [TAP_STAGES-1:0] last_early_present;
  logic [DELAY_BITS-1:0] tap_sign;
  logic [TAP_STAGES-1:0][DELAY_BITS-1:0] tap_positive;
  logic [STATE_STAGES-1:0] state_carried;
  logic [VALUE_STAGES-1:0][GROUPS-1:0] value_carried;

  // Adaptation runs while the section and LANE_CTRL[8] are both set and no
  // parameter write has marked a restart. Every stage clears at an advance
  // where it does not.
  assign on = live && adapt_enable && !restart;

  // REGRESSOR-VALID FLAG
  // Block B is valid if the section is live at its first stage, B - 5, with
  // the 52 centre taps written, and stays live up to the copy. A disabled
  // section clears the flag with the rest of its pipeline, so the cleared
  // regressors and the first blocks after reset are never counted.
  assign taps_complete = &tap_written[SYMBOLS:1];

  always_ff @(posedge block_clock) begin
    if (!live) begin
      regressor_valid <= '0;
    end else begin
      regressor_valid <= {regressor_valid[TAP_STAGES-2:0], taps_complete};
    end
  end

  // CARRIED REGRESSORS
  // Tap t of group j, t = 0, 1, 2 for late, centre and early, is bit 3 j + t.
  // In a valid block only the early tap 53 of the last group can be
  // unwritten, so its flag is the only one carried.
  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    for (genvar t = 0; t < DELAY_TAPS; t++) begin : g_tap
      assign tap_sign[DELAY_TAPS*j+t] = tap_code[2*(4*j+3+t)+1];
    end
  end

  always_ff @(posedge block_clock) begin
    tap_positive[0] <= tap_sign;
    last_early_present[0] <= tap_written[TAP_SYMBOLS-1];
    gain_carried[0] <= gain_negative;
    for (int i = 1; i < TAP_STAGES; i++) begin
      tap_positive[i] <= tap_positive[i-1];
      last_early_present[i] <= last_early_present[i-1];
      gain_carried[i] <= gain_carried[i-1];
    end
    state_carried <= {state_carried[STATE_STAGES-2:0], state_negative};
    value_carried <= {value_carried[VALUE_STAGES-2:0], value_negative};
  end

  // REGRESSOR TERMS
  // The regressors of block B and sign(g) of the table that its first stage
  // read are all local, so the copy takes them already combined: the tail
  // sign with the gain sign for each group, the state sign, and for each
  // group the delay term -sign(e) W for either error sign, where W is
  // sign(g) (sign(d_late) + sign(d_centre) + 8 sign(d_early)) over the
  // present taps, from -10 to 10. Both terms are kept with a bias of 16,
  // so the error only selects between two unsigned values.
  localparam int TERM_BIAS = 16;

  logic block_valid;
  logic block_gain_negative;
  logic [GROUPS-1:0] tail_gain_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] term_error_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] term_error_positive;

  assign block_valid = regressor_valid[TAP_STAGES-1];
  assign block_gain_negative = gain_carried[TAP_STAGES-1];
  assign tail_gain_negative = value_carried[VALUE_STAGES-1] ^ {GROUPS{block_gain_negative}};

  for (genvar j = 0; j < GROUPS; j++) begin : g_weight
    logic early_present;
    logic [DELAY_TAPS-1:0] negative;
    logic signed [WEIGHT_WIDTH-1:0] near_late;
    logic signed [WEIGHT_WIDTH-1:0] near_centre;
    logic signed [WEIGHT_WIDTH-1:0] early;
    logic signed [WEIGHT_WIDTH-1:0] weight;
    if (j == GROUPS - 1) begin : g_last
      assign early_present = last_early_present[TAP_STAGES-1];
    end else begin : g_inner
      assign early_present = 1'b1;
    end
    assign negative = ~tap_positive[TAP_STAGES-1][DELAY_TAPS*j+:DELAY_TAPS] ^ {DELAY_TAPS{block_gain_negative}};
    assign near_late = negative[0] ? -WEIGHT_WIDTH'(1) : WEIGHT_WIDTH'(1);
    assign near_centre = negative[1] ? -WEIGHT_WIDTH'(1) : WEIGHT_WIDTH'(1);
    assign early = !early_present ? '0 : negative[2] ? -WEIGHT_WIDTH'(EARLY_WEIGHT) : WEIGHT_WIDTH'(EARLY_WEIGHT);
    assign weight = near_late + near_centre + early;
    assign term_error_negative[j] = WEIGHT_WIDTH'(TERM_BIAS) + weight;
    assign term_error_positive[j] = WEIGHT_WIDTH'(TERM_BIAS) - weight;
  end

  // COPY, B + 1
  // The error signs come from the slice registers in the north band, so
  // they get a cycle of their own into the section. A block without the
  // regressor-valid flag gives an invalid copy.
  logic copy_valid;
  logic copy_last;
  logic [SYMBOLS-1:0] copy_error;
  logic [GROUPS-1:0] copy_tail_gain_negative;
  logic copy_state_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] copy_term_error_negative;
  logic [GROUPS-1:0][WEIGHT_WIDTH-1:0] copy_term_error_positive;

  always_ff @(posedge block_clock) begin
    if (!on) begin
      copy_valid <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_valid <= block_valid;
      copy_last <= block_valid && period_end;
    end
  end

  always_ff @(posedge block_clock) begin
    copy_error <= error_negative;
    copy_tail_gain_negative <= tail_gain_negative;
    copy_state_negative <= state_carried[STATE_STAGES-1];
    copy_term_error_negative <= term_error_negative;
    copy_term_error_positive <= term_error_positive;
  end

  // CONTRIBUTIONS
  // Each contribution is kept in carry-save form, two rows whose sum modulo
  // 2^17 is the contribution, and the count stage adds both rows. Every
  // contribution is 13 group rows plus a constant: the gain and decay add
  // 2 x (symbols whose product is +1) - 52, the delay adds the biased group
  // terms less 13 x 16.
  localparam int ROW_WIDTH = COUNT_WIDTH + 1;
  localparam int ROWS = GROUPS + 1;
  localparam int LEVELS = 6;

  typedef logic [ROW_WIDTH-1:0] row;
  typedef row [ROWS-1:0] rows;
  typedef row [1:0] row_pair;

  // Rows before a level: 14, 10, 7, 5, 4, 3 and 2 after the last.
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Rows reduced three to two by full adders, level by level.
  function automatic row_pair carry_save(input rows terms);
    rows current;
    rows next;
    row_pair result;
    int inputs;
    current = terms;
    for (int level = 0; level < LEVELS; level++) begin
      inputs = level_rows(level);
      next = '0;
      for (int i = 0; i < inputs / 3; i++) begin
        next[2*i] = current[3*i] ^ current[3*i+1] ^ current[3*i+2];
        next[2*i+1] = ((current[3*i] & current[3*i+1]) | (current[3*i] & current[3*i+2])
          | (current[3*i+1] & current[3*i+2])) << 1;
      end
      for (int i = 3 * (inputs / 3); i < inputs; i++) begin
        next[i - inputs / 3] = current[i];
      end
      current = next;
    end
    result[0] = current[0];
    result[1] = current[1];
    return result;
  endfunction

  // Twice the symbols of each group whose product of signs is +1.
  function automatic row_pair product_count(input logic [SYMBOLS-1:0] error, input logic [GROUPS-1:0] other);
    rows terms;
    terms[0] = -ROW_WIDTH'(SYMBOLS);
    for (int j = 0; j < GROUPS; j++) begin
      logic [3:0] agree;
      agree = ~(error[4*j+:4] ^ {4{other[j]}});
      terms[j+1] = ROW_WIDTH'({3'(agree[0]) + 3'(agree[1]) + 3'(agree[2]) + 3'(agree[3]), 1'b0});
    end
    return carry_save(terms);
  endfunction

  row_pair gain_term;
  row_pair decay_term;
  row_pair delay_term;

  assign gain_term = product_count(copy_error, copy_tail_gain_negative);
  assign decay_term = product_count(copy_error, {GROUPS{copy_state_negative}});

  always_comb begin
    rows terms;
    terms[0] = -ROW_WIDTH'(GROUPS * TERM_BIAS);
    for (int j = 0; j < GROUPS; j++) begin
      terms[j+1] = ROW_WIDTH'(copy_error[4*j+3] ? copy_term_error_negative[j] : copy_term_error_positive[j]);
    end
    delay_term = carry_save(terms);
  end

  // CONTRIBUTION, B + 2
  // An invalid copy contributes zero and never ends a period.
  logic contribution_last;
  row_pair gain_contribution;
  row_pair decay_contribution;
  row_pair delay_contribution;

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
  // restart at zero with the next block. The count and both rows are
  // added in 17 bits, which hold every sum exactly. Only the sign of a
  // final count is used, and saturation keeps sign and zero, so the
  // directions are kept from the sums before saturation.
  typedef struct packed {
    logic positive;
    logic negative;
    logic [COUNT_WIDTH-1:0] count;
  } accumulation;

  // A sum of two rows is zero when every bit of their exclusive OR equals
  // the carry that the bits below would produce, so no carry chain is needed.
  function automatic logic zero_sum(input row a, input row b);
    row carries;
    carries = (a | b) << 1;
    return (a ^ b) == carries;
  endfunction

  function automatic accumulation accumulated(input logic [COUNT_WIDTH-1:0] count, input row_pair contribution);
    row wide;
    row sum;
    row carry;
    row total;
    accumulation result;
    wide = ROW_WIDTH'($signed(count));
    sum = wide ^ contribution[0] ^ contribution[1];
    carry = ((wide & contribution[0]) | (wide & contribution[1]) | (contribution[0] & contribution[1])) << 1;
    total = sum + carry;
    if (total[COUNT_WIDTH] != total[COUNT_WIDTH-1]) begin
      result.count = {total[COUNT_WIDTH], {(COUNT_WIDTH - 1){!total[COUNT_WIDTH]}}};
    end else begin
      result.count = total[COUNT_WIDTH-1:0];
    end
    result.negative = total[COUNT_WIDTH];
    result.positive = !total[COUNT_WIDTH] && !zero_sum(sum, carry);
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
  // A pending step is lost at an advance where adaptation is off or a
  // restart is marked.
  logic stepping;

  assign stepping = on && step_pending;
  assign gain_up = stepping && final_gain_positive;
  assign gain_down = stepping && final_gain_negative;
  assign decay_up = stepping && final_decay_positive;
  assign decay_down = stepping && final_decay_negative;
  assign delay_up = stepping && final_delay_positive;
  assign delay_down = stepping && final_delay_negative;

endmodule
