// Bus registers of one section, their limiters and the adaptation steps.
module section_registers
  import mactan_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,
  input  logic                           write_valid,
  input  logic [4:0]                     write_offset,
  input  logic [31:0]                    write_data,
  input  logic [4:0]                     read_offset,
  output logic [31:0]                    read_data,
  input  logic [DECAY_WIDTH-1:0]         decay_low,
  input  logic [DECAY_WIDTH-1:0]         decay_high,
  input  logic                           gain_up,
  input  logic                           gain_down,
  input  logic                           decay_up,
  input  logic                           decay_down,
  input  logic                           delay_up,
  input  logic                           delay_down,
  input  logic                           powers_busy,
  output logic                           enable,
  output logic                           restart,
  output logic signed [GAIN_WIDTH-1:0]   gain,
  output logic [DECAY_WIDTH-1:0]         decay,
  output logic [DELAY_WIDTH-1:0]         delay,
  output logic [DELAY_WIDTH-1:0]         delay_written
);

  localparam logic [4:0] OFFSET_CTRL = 5'h00;
  localparam logic [4:0] OFFSET_DELAY = 5'h04;
  localparam logic [4:0] OFFSET_DELAY_WRITTEN = 5'h08;
  localparam logic [4:0] OFFSET_DECAY = 5'h0C;
  localparam logic [4:0] OFFSET_GAIN = 5'h10;
  localparam logic [4:0] OFFSET_STATUS = 5'h14;
  localparam logic [DELAY_WIDTH-1:0] DELAY_RESET = DELAY_WIDTH'(DELAY_MIN + 520 * INDEX);

  logic [2:0] freeze;
  logic [2:0] gain_step;
  logic [2:0] decay_step;
  logic write_ctrl;
  logic write_delay;
  logic write_decay;
  logic write_gain;

  assign write_ctrl = write_valid && write_offset == OFFSET_CTRL;
  assign write_delay = write_valid && write_offset == OFFSET_DELAY;
  assign write_decay = write_valid && write_offset == OFFSET_DECAY;
  assign write_gain = write_valid && write_offset == OFFSET_GAIN;

  // SEC_CTRL
  // The section keeps a copy of the enable for its value mask. Yosys merges
  // a kept register into an equal one without the attribute, so this one
  // carries it too.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      freeze <= 3'd0;
      gain_step <= 3'd1;
      decay_step <= 3'd0;
    end else if (write_ctrl) begin
      enable <= write_data[0];
      freeze <= write_data[3:1];
      gain_step <= write_data[10:8] == 3'd0 ? 3'd1 : write_data[10:8];
      decay_step <= write_data[14:12];
    end
  end

  // RESTART MARK
  // A write of SEC_CTRL or of a parameter marks the adaptation for restart,
  // and the next advance at a later edge clears its four stages. A write at
  // the same edge as an advance leaves that advance alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else if (write_ctrl || write_delay || write_decay || write_gain) begin
      restart <= 1'b1;
    end else if (advance) begin
      restart <= 1'b0;
    end
  end

  // GAIN
  // Both step results and their limiter checks come from the registers
  // alone, so only the final selection follows the step decision. Adding or
  // subtracting 2^step toggles bit step and every bit above it up to the
  // first zero (raise) or one (lower), which is a prefix AND under a step
  // mask kept next to the step size.
  logic [31:0] gain_odd;
  logic signed [GAIN_WIDTH-1:0] gain_limited;
  logic [GAIN_WIDTH-1:0] gain_mask;
  logic [GAIN_WIDTH-2:0] gain_increment;
  logic [GAIN_WIDTH-1:0] gain_carry;
  logic [GAIN_WIDTH-1:0] gain_borrow;
  logic signed [GAIN_WIDTH-1:0] gain_raised;
  logic signed [GAIN_WIDTH-1:0] gain_lowered;
  logic gain_above;
  logic gain_below;

  // Saturating the odd value equals setting bit 0 after saturation.
  assign gain_odd = {write_data[31:1], 1'b1};

  always_comb begin
    if (!gain_odd[31] && gain_odd[30:GAIN_WIDTH-1] != '0) begin
      gain_limited = GAIN_WIDTH'(GAIN_LIMIT);
    end else if (gain_odd[31] && gain_odd[30:GAIN_WIDTH-1] != '1) begin
      gain_limited = -GAIN_WIDTH'(GAIN_LIMIT);
    end else begin
      gain_limited = gain_odd[GAIN_WIDTH-1:0];
    end
  end

  // Step mask, bit gain_step and above
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_mask <= {GAIN_WIDTH{1'b1}} << 1;
    end else if (write_ctrl) begin
      gain_mask <= {GAIN_WIDTH{1'b1}} << (write_data[10:8] == 3'd0 ? 3'd1 : write_data[10:8]);
    end
  end

  assign gain_increment = gain_mask[GAIN_WIDTH-2:0] & ~{gain_mask[GAIN_WIDTH-3:0], 1'b0};

  always_comb begin
    logic ones_below;
    logic zeros_below;
    ones_below = 1'b1;
    zeros_below = 1'b1;
    for (int i = 0; i < GAIN_WIDTH; i++) begin
      gain_carry[i] = gain_mask[i] && ones_below;
      gain_borrow[i] = gain_mask[i] && zeros_below;
      ones_below = ones_below && (gain[i] || !gain_mask[i]);
      zeros_below = zeros_below && (!gain[i] || !gain_mask[i]);
    end
  end

  // Raising can only pass 511 and lowering only -511. Lowering stops at
  // -512 without a wrap when the low bits equal the step.
  assign gain_raised = gain ^ gain_carry;
  assign gain_lowered = gain ^ gain_borrow;
  assign gain_above = !gain[GAIN_WIDTH-1] && gain_carry[GAIN_WIDTH-1];
  assign gain_below = gain[GAIN_WIDTH-1]
    && (gain_borrow[GAIN_WIDTH-1] || gain[GAIN_WIDTH-2:0] == gain_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= GAIN_WIDTH'(1);
    end else if (write_gain) begin
      gain <= gain_limited;
    end else if (advance && gain_up && !freeze[0]) begin
      gain <= gain_above ? GAIN_WIDTH'(GAIN_LIMIT) : gain_raised;
    end else if (advance && gain_down && !freeze[0]) begin
      gain <= gain_below ? -GAIN_WIDTH'(GAIN_LIMIT) : gain_lowered;
    end
  end

  // DECAY
  // Every advance projects the decay, stepped or not, to the bounds. The
  // six bound checks of the kept, raised and lowered decay are signs of
  // three-operand sums, each one carry-save row and one carry chain. A
  // step of -2^step is the step mask itself in two's complement.
  localparam int CHECK_WIDTH = DECAY_WIDTH + 2;

  logic [DECAY_WIDTH-1:0] decay_limited;
  logic [CHECK_WIDTH-1:0] decay_mask;
  logic [CHECK_WIDTH-1:0] decay_increment;
  logic [DECAY_WIDTH-1:0] decay_carry;
  logic [DECAY_WIDTH-1:0] decay_borrow;
  logic [DECAY_WIDTH-1:0] decay_raised;
  logic [DECAY_WIDTH-1:0] decay_lowered;
  logic [CHECK_WIDTH-1:0] decay_wide;
  logic [CHECK_WIDTH-1:0] low_inverted;
  logic [CHECK_WIDTH-1:0] high_inverted;
  logic kept_below;
  logic kept_above;
  logic raised_below;
  logic raised_above;
  logic lowered_below;
  logic lowered_above;
  logic decay_raise;
  logic decay_lower_step;
  logic [DECAY_WIDTH-1:0] decay_candidate;
  logic candidate_below;
  logic candidate_above;

  function automatic logic [DECAY_WIDTH-1:0] decay_projected(
    input logic signed [DECAY_WIDTH+1:0] candidate,
    input logic [DECAY_WIDTH-1:0] low,
    input logic [DECAY_WIDTH-1:0] high
  );
    if (candidate < $signed({2'b00, low})) begin
      return low;
    end
    if (candidate > $signed({2'b00, high})) begin
      return high;
    end
    return candidate[DECAY_WIDTH-1:0];
  endfunction

  // Sign of a + b + c + carry.
  function automatic logic negative_sum(
    input logic [CHECK_WIDTH-1:0] a,
    input logic [CHECK_WIDTH-1:0] b,
    input logic [CHECK_WIDTH-1:0] c,
    input logic carry
  );
    logic [CHECK_WIDTH-1:0] sum;
    logic [CHECK_WIDTH-1:0] carries;
    logic [CHECK_WIDTH-1:0] total;
    sum = a ^ b ^ c;
    carries = {(a[CHECK_WIDTH-2:0] & b[CHECK_WIDTH-2:0]) | (a[CHECK_WIDTH-2:0] & c[CHECK_WIDTH-2:0])
      | (b[CHECK_WIDTH-2:0] & c[CHECK_WIDTH-2:0]), carry};
    total = sum + carries;
    return total[CHECK_WIDTH-1];
  endfunction

  assign decay_limited = decay_projected({2'b00, write_data[DECAY_WIDTH-1:0]}, decay_low, decay_high);

  // Step mask, bit decay_step and above
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_mask <= '1;
    end else if (write_ctrl) begin
      decay_mask <= {CHECK_WIDTH{1'b1}} << write_data[14:12];
    end
  end

  assign decay_increment = decay_mask & ~(decay_mask << 1);

  always_comb begin
    logic ones_below;
    logic zeros_below;
    ones_below = 1'b1;
    zeros_below = 1'b1;
    for (int i = 0; i < DECAY_WIDTH; i++) begin
      decay_carry[i] = decay_mask[i] && ones_below;
      decay_borrow[i] = decay_mask[i] && zeros_below;
      ones_below = ones_below && (decay[i] || !decay_mask[i]);
      zeros_below = zeros_below && (!decay[i] || !decay_mask[i]);
    end
  end

  assign decay_raised = decay ^ decay_carry;
  assign decay_lowered = decay ^ decay_borrow;

  // A value is below the low bound when value - low < 0, and above the high
  // bound when value + ~high, which is value - high - 1, is not negative.
  assign decay_wide = CHECK_WIDTH'(decay);
  assign low_inverted = ~CHECK_WIDTH'(decay_low);
  assign high_inverted = ~CHECK_WIDTH'(decay_high);
  assign kept_below = negative_sum(decay_wide, low_inverted, '0, 1'b1);
  assign kept_above = !negative_sum(decay_wide, high_inverted, '0, 1'b0);
  assign raised_below = negative_sum(decay_wide, decay_increment, low_inverted, 1'b1);
  assign raised_above = !negative_sum(decay_wide, decay_increment, high_inverted, 1'b0);
  assign lowered_below = negative_sum(decay_wide, decay_mask, low_inverted, 1'b1);
  assign lowered_above = !negative_sum(decay_wide, decay_mask, high_inverted, 1'b0);

  // The step decision selects a candidate and its checks, and the checks,
  // which settle last, select the bound.
  assign decay_raise = decay_up && !freeze[1];
  assign decay_lower_step = !decay_raise && decay_down && !freeze[1];

  always_comb begin
    if (decay_raise) begin
      decay_candidate = decay_raised;
      candidate_below = raised_below;
      candidate_above = raised_above;
    end else if (decay_lower_step) begin
      decay_candidate = decay_lowered;
      candidate_below = lowered_below;
      candidate_above = lowered_above;
    end else begin
      decay_candidate = decay;
      candidate_below = kept_below;
      candidate_above = kept_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay <= '0;
    end else if (write_decay) begin
      decay <= decay_limited;
    end else if (advance) begin
      decay <= candidate_below ? decay_low : candidate_above ? decay_high : decay_candidate;
    end
  end

  // DELAY
  // The tracked delay never leaves its range, so a bound is reached by
  // equality with the tracking limits, which are formed when D_w is written.
  localparam int RESET_UP = DELAY_MIN + 520 * INDEX + TRACK_RANGE;
  localparam int RESET_DOWN = DELAY_MIN + 520 * INDEX - TRACK_RANGE;
  localparam logic [DELAY_WIDTH-1:0] UPPER_RESET = DELAY_WIDTH'(RESET_UP > DELAY_MAX ? DELAY_MAX : RESET_UP);
  localparam logic [DELAY_WIDTH-1:0] LOWER_RESET = DELAY_WIDTH'(RESET_DOWN < DELAY_MIN ? DELAY_MIN : RESET_DOWN);

  logic [DELAY_WIDTH-1:0] written_delay;
  logic [DELAY_WIDTH-1:0] delay_limited;
  logic [DELAY_WIDTH-1:0] upper_limited;
  logic [DELAY_WIDTH-1:0] lower_limited;
  logic [DELAY_WIDTH-1:0] delay_upper;
  logic [DELAY_WIDTH-1:0] delay_lower;
  logic [DELAY_WIDTH-1:0] delay_carry;
  logic [DELAY_WIDTH-1:0] delay_borrow;
  logic delay_at_high;
  logic delay_at_low;
  logic delay_raise;
  logic delay_lower_step;

  assign written_delay = write_data[DELAY_WIDTH-1:0];

  always_comb begin
    if (written_delay < DELAY_WIDTH'(DELAY_MIN)) begin
      delay_limited = DELAY_WIDTH'(DELAY_MIN);
    end else if (written_delay > DELAY_WIDTH'(DELAY_MAX)) begin
      delay_limited = DELAY_WIDTH'(DELAY_MAX);
    end else begin
      delay_limited = written_delay;
    end
    if (written_delay < DELAY_WIDTH'(DELAY_MIN)) begin
      upper_limited = DELAY_WIDTH'(DELAY_MIN + TRACK_RANGE);
    end else if (written_delay > DELAY_WIDTH'(DELAY_MAX - TRACK_RANGE)) begin
      upper_limited = DELAY_WIDTH'(DELAY_MAX);
    end else begin
      upper_limited = written_delay + DELAY_WIDTH'(TRACK_RANGE);
    end
    if (written_delay > DELAY_WIDTH'(DELAY_MAX)) begin
      lower_limited = DELAY_WIDTH'(DELAY_MAX - TRACK_RANGE);
    end else if (written_delay < DELAY_WIDTH'(DELAY_MIN + TRACK_RANGE)) begin
      lower_limited = DELAY_WIDTH'(DELAY_MIN);
    end else begin
      lower_limited = written_delay - DELAY_WIDTH'(TRACK_RANGE);
    end
  end

  assign delay_at_high = delay == delay_upper;
  assign delay_at_low = delay == delay_lower;

  // One UI up or down toggles the bits up to the first zero or one.
  always_comb begin
    logic ones_below;
    logic zeros_below;
    ones_below = 1'b1;
    zeros_below = 1'b1;
    for (int i = 0; i < DELAY_WIDTH; i++) begin
      delay_carry[i] = ones_below;
      delay_borrow[i] = zeros_below;
      ones_below = ones_below && delay[i];
      zeros_below = zeros_below && !delay[i];
    end
  end

  assign delay_raise = advance && delay_up && !freeze[2] && !delay_at_high;
  assign delay_lower_step = !delay_raise && advance && delay_down && !freeze[2] && !delay_at_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
      delay_written <= DELAY_RESET;
      delay_upper <= UPPER_RESET;
      delay_lower <= LOWER_RESET;
    end else if (write_delay) begin
      delay <= delay_limited;
      delay_written <= delay_limited;
      delay_upper <= upper_limited;
      delay_lower <= lower_limited;
    end else if (delay_raise) begin
      delay <= delay ^ delay_carry;
    end else if (delay_lower_step) begin
      delay <= delay ^ delay_borrow;
    end
  end

  // READ
  always_comb begin
    case (read_offset)
      OFFSET_CTRL: read_data = {17'd0, decay_step, 1'b0, gain_step, 4'd0, freeze, enable};
      OFFSET_DELAY: read_data = {20'd0, delay};
      OFFSET_DELAY_WRITTEN: read_data = {20'd0, delay_written};
      OFFSET_DECAY: read_data = {20'd0, decay};
      OFFSET_GAIN: read_data = {{(32 - GAIN_WIDTH){gain[GAIN_WIDTH-1]}}, gain};
      OFFSET_STATUS: read_data = {31'd0, powers_busy};
      default: read_data = '0;
    endcase
  end

endmodule
