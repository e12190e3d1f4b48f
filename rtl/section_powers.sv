// Sequential powers unit: capture advance, one multiply per advance, table swapped whole at step 39.
module section_powers
  import mactan_pkg::*;
#(
  parameter int TABLE_WIDTH = GAIN_WIDTH + 1
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    advance,
  input  logic signed [GAIN_WIDTH-1:0]            gain,
  input  logic [DECAY_WIDTH-1:0]                  decay,
  output logic                                    busy,
  output logic signed [GAIN_WIDTH-1:0]            table_gain,
  output logic [GROUPS:1][POWER_WIDTH-1:0]        power,
  output logic [POWER_WIDTH-1:0]                  power_last,
  output logic [GROUPS-1:1][TABLE_WIDTH-1:0]      term
);

  // Work registers hold P_1 to P_13 in a shift register, the running power
  // for P_14 to P_26, and T_1 to T_11 in a second shift register. During the
  // term steps the power shift register rotates so that P_p always leaves
  // its last place at the step of T_p.
  localparam int WORK_POWERS = GROUPS;
  localparam int WORK_TERMS = GROUPS - 2;
  localparam int LAST_POWER_STEP = 2 * GROUPS + 1;
  localparam int ROTATIONS = POWERS_STEPS - LAST_POWER_STEP - 1;

  logic [5:0] step;
  logic signed [GAIN_WIDTH-1:0] source_gain;
  logic [DECAY_WIDTH-1:0] source_decay;
  logic [POWER_WIDTH-1:0] running;
  logic [POWER_WIDTH-1:0] first;
  logic [WORK_POWERS-1:0][POWER_WIDTH-1:0] work_power;
  logic [WORK_TERMS-1:0][TABLE_WIDTH-1:0] work_term;

  // STEP DECODE
  // step is the step that the next advance performs, 0 when idle. The
  // comparison only gates register enables, and the operand selects are
  // registered with the step counter, so the multiplier starts at registers.
  logic restart;
  logic [5:0] next_step;
  logic square_step;
  logic power_step;
  logic first_step;
  logic fill_step;
  logic term_step;
  logic swap;

  assign restart = gain != source_gain || decay != source_decay;
  assign busy = restart || step != '0;
  assign power_step = step >= 6'd1 && step <= 6'(LAST_POWER_STEP);
  assign first_step = step == 6'd1 || step == 6'd2;
  assign fill_step = step >= 6'd2 && step <= 6'(WORK_POWERS + 1);
  assign swap = step == 6'(POWERS_STEPS);

  // MULTIPLIER
  // Step 1 squares the decay into running and first, so that every later
  // power step multiplies running by first.
  logic [POWER_WIDTH-1:0] factor;
  logic signed [POWER_WIDTH:0] multiplier;
  logic [POWER_WIDTH-1:0] result;
  logic [POWER_WIDTH-1:0] unused_fraction;

  always_comb begin
    if (square_step) begin
      factor = source_decay;
      multiplier = {1'b0, source_decay};
    end else if (term_step) begin
      factor = work_power[WORK_POWERS-1];
      multiplier = {{(POWER_WIDTH - GAIN_WIDTH){source_gain[GAIN_WIDTH-1]}}, source_gain, 1'b0};
    end else begin
      factor = running;
      multiplier = {1'b0, first};
    end
  end

  // A power is below 2^12 and a term below 2^10 in size, so the low 24
  // bits of the product hold either result.
  assign {result, unused_fraction} = $signed({1'b0, factor}) * multiplier;

  // CLOCK GATES
  logic control_clock;
  logic source_clock;
  logic running_clock;
  logic first_clock;
  logic fill_clock;
  logic term_clock;
  logic table_clock;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clock(control_clock)
  );

  clock_gate u_source_gate (
    .clk        (clk),
    .enable     ((advance && restart) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(source_clock)
  );

  clock_gate u_running_gate (
    .clk        (clk),
    .enable     (advance && !restart && power_step),
    .test_enable(scan_en),
    .gated_clock(running_clock)
  );

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (advance && !restart && first_step),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (advance && !restart && (fill_step || term_step)),
    .test_enable(scan_en),
    .gated_clock(fill_clock)
  );

  clock_gate u_term_gate (
    .clk        (clk),
    .enable     (advance && !restart && term_step),
    .test_enable(scan_en),
    .gated_clock(term_clock)
  );

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     ((advance && !restart && swap) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  // STEP COUNTER
  always_comb begin
    if (restart) begin
      next_step = 6'd1;
    end else if (swap || step == '0) begin
      next_step = '0;
    end else begin
      next_step = step + 1'b1;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      step <= '0;
      square_step <= 1'b0;
      term_step <= 1'b0;
    end else begin
      step <= next_step;
      square_step <= next_step == 6'd1;
      term_step <= next_step > 6'(LAST_POWER_STEP);
    end
  end

  // SOURCE PARAMETERS
  always_ff @(posedge source_clock) begin
    if (!rst_n) begin
      source_gain <= GAIN_WIDTH'(1);
      source_decay <= '0;
    end else begin
      source_gain <= gain;
      source_decay <= decay;
    end
  end

  // WORK REGISTERS
  always_ff @(posedge running_clock) begin
    running <= result[POWER_WIDTH-1:0];
  end

  always_ff @(posedge first_clock) begin
    first <= result[POWER_WIDTH-1:0];
  end

  always_ff @(posedge fill_clock) begin
    work_power[0] <= term_step ? work_power[WORK_POWERS-1] : result[POWER_WIDTH-1:0];
    for (int i = 1; i < WORK_POWERS; i++) begin
      work_power[i] <= work_power[i-1];
    end
  end

  always_ff @(posedge term_clock) begin
    work_term[0] <= result[TABLE_WIDTH-1:0];
    for (int i = 1; i < WORK_TERMS; i++) begin
      work_term[i] <= work_term[i-1];
    end
  end

  // ACTIVE TABLE
  // At the swap the power shift register has rotated ROTATIONS times, so
  // P_p sits in place (WORK_POWERS - 1 + ROTATIONS - (p - 1)) mod WORK_POWERS.
  always_ff @(posedge table_clock) begin
    if (!rst_n) begin
      table_gain <= GAIN_WIDTH'(1);
      power <= '0;
      power_last <= '0;
      term <= '0;
    end else begin
      table_gain <= source_gain;
      for (int p = 1; p <= GROUPS; p++) begin
        power[p] <= work_power[(WORK_POWERS + ROTATIONS - p) % WORK_POWERS];
      end
      power_last <= running;
      for (int p = 1; p < GROUPS - 1; p++) begin
        term[p] <= work_term[WORK_TERMS - p];
      end
      term[GROUPS-1] <= result[TABLE_WIDTH-1:0];
    end
  end

endmodule
