// Group values t_B: state products with w_B added at B - 3, value register at B - 2.
module section_values
  import mactan_pkg::*;
(
  input  logic                                    block_clock,
  input  logic                                    live,
  input  logic [GROUPS:1][POWER_WIDTH-1:0]        power,
  input  logic signed [STATE_WIDTH-1:0]           state,
  input  logic [GROUPS-1:0][SUM_WIDTH-1:0]        sum,
  output logic [GROUPS-1:0][SUM_WIDTH-1:0]        value
);

  // ((P_(j+1) s(B)) >>> 12) + w_B[j] equals (P_(j+1) s(B) + w_B[j] 2^12) >>> 12,
  // so the sum enters the product's adder tree as one more row. The size of
  // t_B stays below 2^15 + 13 * 6 * 1022, which SUM_WIDTH bits hold.
  localparam int PRODUCT_WIDTH = POWER_WIDTH + SUM_WIDTH;

  logic [GROUPS-1:0][SUM_WIDTH-1:0] total;

  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      logic [POWER_WIDTH-1:0] unused_fraction;
      {total[j], unused_fraction} = $signed({1'b0, power[j+1]}) * state
        + (PRODUCT_WIDTH'($signed(sum[j])) <<< POWER_WIDTH);
    end
  end

  // PRODUCTS WITH SUMS, B - 3
  logic [GROUPS-1:0][SUM_WIDTH-1:0] product;

  always_ff @(posedge block_clock) begin
    product <= live ? total : '0;
  end

  // VALUES, B - 2
  always_ff @(posedge block_clock) begin
    value <= live ? product : '0;
  end

endmodule
