// Two-block state loop: product part in carry-save form at B - 5, state s(B) at B - 4.
module section_loop
  import mactan_pkg::*;
(
  input  logic                           block_clock,
  input  logic                           live,
  input  logic [POWER_WIDTH-1:0]         power_half,
  input  logic [POWER_WIDTH-1:0]         power_last,
  input  logic signed [SUM_WIDTH-1:0]    block_sum,
  output logic signed [STATE_WIDTH-1:0]  state
);

  // The plan bounds s(B) below 2^18 in size, so the loop is exact modulo
  // 2^STATE_WIDTH and never saturates. Both products are formed modulo
  // 2^31 and only bits 30:12 of the two carry-save rows are kept. The carry
  // out of the low 12 bits is the one bit of the floor that the rows do not
  // hold.
  localparam int PRODUCT_WIDTH = POWER_WIDTH + STATE_WIDTH;
  localparam int DIGITS = POWER_WIDTH / 2 + 1;
  localparam int ROWS = 2 * DIGITS;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // BOOTH ROWS
  // Radix-4 digits of the unsigned powers. The top digit is 0 or +1, so the
  // +1 of each negative row fits in the free low bits of the next row.
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(
    input logic [POWER_WIDTH-1:0] coded,
    input logic [PRODUCT_WIDTH-1:0] operand,
    input int digit
  );
    logic [POWER_WIDTH+2:0] padded;
    logic [2:0] group;
    logic [PRODUCT_WIDTH-1:0] magnitude;
    logic [PRODUCT_WIDTH-1:0] row;
    padded = {2'b00, coded, 1'b0};
    group = padded[2*digit+:3];
    case (group)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = operand;
      3'b011, 3'b100: magnitude = operand << 1;
      default: magnitude = '0;
    endcase
    row = (magnitude ^ {PRODUCT_WIDTH{group[2]}}) << (2 * digit);
    if (digit > 0) begin
      row[2*digit-2] = padded[2*digit];
    end
    return row;
  endfunction

  logic [PRODUCT_WIDTH-1:0] state_operand;
  logic [PRODUCT_WIDTH-1:0] sum_operand;
  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] booth;
  logic [PRODUCT_WIDTH-1:0] result_sum;
  logic [PRODUCT_WIDTH-1:0] result_carry;

  assign state_operand = PRODUCT_WIDTH'(state);
  assign sum_operand = PRODUCT_WIDTH'(block_sum);

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    assign booth[d] = booth_row(power_last, state_operand, d);
    assign booth[DIGITS+d] = booth_row(power_half, sum_operand, d);
  end

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(ROWS, l);
    localparam int TRIPLES = INPUTS / 3;
    localparam int OUTPUTS = rows_after(ROWS, l + 1);
    logic [INPUTS-1:0][PRODUCT_WIDTH-1:0] rows_in;
    logic [OUTPUTS-1:0][PRODUCT_WIDTH-1:0] rows_out;
    if (l == 0) begin : g_first
      assign rows_in = booth;
    end else begin : g_next
      assign rows_in = g_level[l-1].rows_out;
    end
    for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
      logic [PRODUCT_WIDTH-1:0] first;
      logic [PRODUCT_WIDTH-1:0] second;
      logic [PRODUCT_WIDTH-1:0] third;
      assign first = rows_in[3*t];
      assign second = rows_in[3*t+1];
      assign third = rows_in[3*t+2];
      assign rows_out[2*t] = first ^ second ^ third;
      assign rows_out[2*t+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    for (genvar r = 3 * TRIPLES; r < INPUTS; r++) begin : g_pass
      assign rows_out[r-TRIPLES] = rows_in[r];
    end
  end

  assign result_sum = g_level[LEVELS-1].rows_out[0];
  assign result_carry = g_level[LEVELS-1].rows_out[1];

  // PRODUCT PART, B - 5
  logic low_carry;
  logic [POWER_WIDTH-1:0] unused_fraction;
  logic [STATE_WIDTH-1:0] part_sum;
  logic [STATE_WIDTH-1:0] part_carry;
  logic part_low_carry;

  assign {low_carry, unused_fraction} = (POWER_WIDTH + 1)'(result_sum[POWER_WIDTH-1:0])
    + (POWER_WIDTH + 1)'(result_carry[POWER_WIDTH-1:0]);

  always_ff @(posedge block_clock) begin
    if (!live) begin
      part_sum <= '0;
      part_carry <= '0;
      part_low_carry <= 1'b0;
    end else begin
      part_sum <= result_sum[PRODUCT_WIDTH-1:POWER_WIDTH];
      part_carry <= result_carry[PRODUCT_WIDTH-1:POWER_WIDTH];
      part_low_carry <= low_carry;
    end
  end

  // STATE, B - 4
  always_ff @(posedge block_clock) begin
    if (!live) begin
      state <= '0;
    end else begin
      state <= part_sum + part_carry + STATE_WIDTH'(block_sum) + STATE_WIDTH'(part_low_carry);
    end
  end

endmodule
