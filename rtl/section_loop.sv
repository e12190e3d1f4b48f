// Two-block state loop: product part at B - 5, saturated state s(B) at B - 4.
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

  // ((P * x) >>> 12) is below |x| in size, so the product part fits SUM_WIDTH bits.
  localparam int PART_WIDTH = SUM_WIDTH;
  localparam int TOTAL_WIDTH = SUM_WIDTH + 1;
  localparam int STATE_PRODUCT_WIDTH = POWER_WIDTH + STATE_WIDTH + 1;
  localparam int SUM_PRODUCT_WIDTH = POWER_WIDTH + SUM_WIDTH + 1;

  logic signed [STATE_PRODUCT_WIDTH-1:0] state_product;
  logic signed [SUM_PRODUCT_WIDTH-1:0] sum_product;
  logic signed [PART_WIDTH-1:0] part;
  logic signed [TOTAL_WIDTH-1:0] total;

  // PRODUCT PART, B - 5
  assign state_product = $signed({1'b0, power_last}) * state;
  assign sum_product = $signed({1'b0, power_half}) * block_sum;

  always_ff @(posedge block_clock) begin
    if (!live) begin
      part <= '0;
    end else begin
      part <= PART_WIDTH'(state_product >>> POWER_WIDTH) + PART_WIDTH'(sum_product >>> POWER_WIDTH);
    end
  end

  // STATE, B - 4
  assign total = TOTAL_WIDTH'(part) + TOTAL_WIDTH'(block_sum);

  always_ff @(posedge block_clock) begin
    if (!live) begin
      state <= '0;
    end else if (total > TOTAL_WIDTH'(2 ** (STATE_WIDTH - 1) - 1)) begin
      state <= STATE_WIDTH'(2 ** (STATE_WIDTH - 1) - 1);
    end else if (total < -TOTAL_WIDTH'(2 ** (STATE_WIDTH - 1))) begin
      state <= STATE_WIDTH'(-(2 ** (STATE_WIDTH - 1)));
    end else begin
      state <= total[STATE_WIDTH-1:0];
    end
  end

endmodule
