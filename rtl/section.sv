// One reflection section of the lane: tail arithmetic, powers table, registers and adaptation.
module section
  import mactan_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic [2*TAP_SYMBOLS-1:0]             tap_code,
  input  logic [TAP_SYMBOLS-1:0]               tap_written,
  input  logic [SYMBOLS-1:0]                   error_negative,
  input  logic                                 adapt_enable,
  input  logic                                 period_end,
  input  logic [DECAY_WIDTH-1:0]               decay_low,
  input  logic [DECAY_WIDTH-1:0]               decay_high,
  input  logic                                 write_valid,
  input  logic [4:0]                           write_offset,
  input  logic [31:0]                          write_data,
  input  logic [4:0]                           read_offset,
  output logic [31:0]                          read_data,
  output logic [DELAY_WIDTH-1:0]               delay,
  output logic [DELAY_WIDTH-1:0]               delay_written,
  output logic [GROUPS*VALUE_WIDTH-1:0]        value
);

  localparam int TABLE_WIDTH = GAIN_WIDTH + 1;

  logic enable;
  logic restart;
  logic value_enable;
  logic live;
  logic block_clock;
  logic signed [GAIN_WIDTH-1:0] gain;
  logic [DECAY_WIDTH-1:0] decay;
  logic powers_busy;
  logic signed [GAIN_WIDTH-1:0] table_gain;
  logic [GROUPS:1][POWER_WIDTH-1:0] power;
  logic [POWER_WIDTH-1:0] power_last;
  logic [GROUPS-1:1][TABLE_WIDTH-1:0] term;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] sum;
  logic signed [STATE_WIDTH-1:0] state;
  logic [GROUPS-1:0][VALUE_WIDTH-1:0] group_value;
  logic [GROUPS-1:0] value_negative;
  logic gain_up;
  logic gain_down;
  logic decay_up;
  logic decay_down;
  logic delay_up;
  logic delay_down;

  // A disabled section clears its pipeline at every advance.
  assign live = rst_n && enable;

  clock_gate u_block_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clock(block_clock)
  );

  section_registers #(
    .INDEX(INDEX)
  ) u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .write_valid  (write_valid),
    .write_offset (write_offset),
    .write_data   (write_data),
    .read_offset  (read_offset),
    .read_data    (read_data),
    .decay_low    (decay_low),
    .decay_high   (decay_high),
    .gain_up      (gain_up),
    .gain_down    (gain_down),
    .decay_up     (decay_up),
    .decay_down   (decay_down),
    .delay_up     (delay_up),
    .delay_down   (delay_down),
    .powers_busy  (powers_busy),
    .enable       (enable),
    .restart      (restart),
    .gain         (gain),
    .decay        (decay),
    .delay        (delay),
    .delay_written(delay_written)
  );

  section_powers #(
    .TABLE_WIDTH(TABLE_WIDTH)
  ) u_powers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .gain      (gain),
    .decay     (decay),
    .busy      (powers_busy),
    .table_gain(table_gain),
    .power     (power),
    .power_last(power_last),
    .term      (term)
  );

  section_sums #(
    .TABLE_WIDTH(TABLE_WIDTH)
  ) u_sums (
    .block_clock(block_clock),
    .live       (live),
    .tap_code   (tap_code),
    .tap_written(tap_written),
    .table_gain (table_gain),
    .term       (term),
    .sum        (sum)
  );

  section_loop u_loop (
    .block_clock(block_clock),
    .live       (live),
    .power_half (power[GROUPS]),
    .power_last (power_last),
    .block_sum  (sum[GROUPS-1]),
    .state      (state)
  );

  section_values u_values (
    .block_clock(block_clock),
    .live       (live),
    .power      (power),
    .state      (state),
    .sum        (sum),
    .value      (group_value)
  );

  section_adapt u_adapt (
    .block_clock   (block_clock),
    .live          (live),
    .restart       (restart),
    .tap_code      (tap_code),
    .tap_written   (tap_written),
    .value_negative(value_negative),
    .state_negative(state[STATE_WIDTH-1]),
    .gain_negative (table_gain[GAIN_WIDTH-1]),
    .error_negative(error_negative),
    .adapt_enable  (adapt_enable),
    .period_end    (period_end),
    .gain_up       (gain_up),
    .gain_down     (gain_down),
    .decay_up      (decay_up),
    .decay_down    (decay_down),
    .delay_up      (delay_up),
    .delay_down    (delay_down)
  );

  // VALUE OUTPUT
  // The lane adds only enabled sections, so the value is masked as soon as
  // the enable falls, before the next advance clears the pipeline. The mask
  // uses its own copy of the enable, written by the same SEC_CTRL write,
  // so that the path into the correction register starts next to the value
  // registers. The keep attribute stops synthesis from merging the copy
  // with the enable.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_enable <= 1'b0;
    end else if (write_valid && write_offset == 5'h00) begin
      value_enable <= write_data[0];
    end
  end

  for (genvar j = 0; j < GROUPS; j++) begin : g_value
    assign value_negative[j] = group_value[j][VALUE_WIDTH-1];
    assign value[VALUE_WIDTH*j+:VALUE_WIDTH] = value_enable ? group_value[j] : '0;
  end

endmodule
