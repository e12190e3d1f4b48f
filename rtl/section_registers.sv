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

  // GAIN
  // Both step results are formed from the parameter and its step size, and
  // the step decision comes straight from the adaptation registers, so the
  // step cycle holds only the limiter and the selection.
  logic [31:0] gain_odd;
  logic signed [GAIN_WIDTH-1:0] gain_limited;
  logic signed [GAIN_WIDTH+1:0] gain_increment;
  logic signed [GAIN_WIDTH-1:0] gain_raised;
  logic signed [GAIN_WIDTH-1:0] gain_lowered;

  function automatic logic signed [GAIN_WIDTH-1:0] gain_saturated(input logic signed [GAIN_WIDTH+1:0] candidate);
    if (candidate > (GAIN_WIDTH + 2)'(GAIN_LIMIT)) begin
      return GAIN_WIDTH'(GAIN_LIMIT);
    end
    if (candidate < -(GAIN_WIDTH + 2)'(GAIN_LIMIT)) begin
      return -GAIN_WIDTH'(GAIN_LIMIT);
    end
    return candidate[GAIN_WIDTH-1:0];
  endfunction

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

  assign gain_increment = (GAIN_WIDTH + 2)'(1) << gain_step;
  assign gain_raised = gain_saturated((GAIN_WIDTH + 2)'(gain) + gain_increment);
  assign gain_lowered = gain_saturated((GAIN_WIDTH + 2)'(gain) - gain_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= GAIN_WIDTH'(1);
    end else if (write_gain) begin
      gain <= gain_limited;
    end else if (advance && gain_up && !freeze[0]) begin
      gain <= gain_raised;
    end else if (advance && gain_down && !freeze[0]) begin
      gain <= gain_lowered;
    end
  end

  // DECAY
  // Every advance projects the decay, stepped or not, to the bounds.
  logic signed [DECAY_WIDTH+1:0] decay_increment;
  logic [DECAY_WIDTH-1:0] decay_limited;
  logic [DECAY_WIDTH-1:0] decay_kept;
  logic [DECAY_WIDTH-1:0] decay_raised;
  logic [DECAY_WIDTH-1:0] decay_lowered;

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

  assign decay_increment = (DECAY_WIDTH + 2)'(1) << decay_step;
  assign decay_limited = decay_projected({2'b00, write_data[DECAY_WIDTH-1:0]}, decay_low, decay_high);
  assign decay_kept = decay_projected({2'b00, decay}, decay_low, decay_high);
  assign decay_raised = decay_projected($signed({2'b00, decay}) + decay_increment, decay_low, decay_high);
  assign decay_lowered = decay_projected($signed({2'b00, decay}) - decay_increment, decay_low, decay_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay <= '0;
    end else if (write_decay) begin
      decay <= decay_limited;
    end else if (advance && decay_up && !freeze[1]) begin
      decay <= decay_raised;
    end else if (advance && decay_down && !freeze[1]) begin
      decay <= decay_lowered;
    end else if (advance) begin
      decay <= decay_kept;
    end
  end

  // DELAY
  logic [DELAY_WIDTH-1:0] delay_limited;
  logic [DELAY_WIDTH-1:0] delay_offset;
  logic delay_at_high;
  logic delay_at_low;

  always_comb begin
    if (write_data[DELAY_WIDTH-1:0] < DELAY_WIDTH'(DELAY_MIN)) begin
      delay_limited = DELAY_WIDTH'(DELAY_MIN);
    end else if (write_data[DELAY_WIDTH-1:0] > DELAY_WIDTH'(DELAY_MAX)) begin
      delay_limited = DELAY_WIDTH'(DELAY_MAX);
    end else begin
      delay_limited = write_data[DELAY_WIDTH-1:0];
    end
  end

  // The tracked delay never leaves its range, so reaching a bound is an equality.
  assign delay_offset = delay - delay_written;
  assign delay_at_high = delay_offset == DELAY_WIDTH'(TRACK_RANGE) || delay == DELAY_WIDTH'(DELAY_MAX);
  assign delay_at_low = delay_offset == -DELAY_WIDTH'(TRACK_RANGE) || delay == DELAY_WIDTH'(DELAY_MIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
      delay_written <= DELAY_RESET;
    end else if (write_delay) begin
      delay <= delay_limited;
      delay_written <= delay_limited;
    end else if (advance && delay_up && !freeze[2] && !delay_at_high) begin
      delay <= delay + 1'b1;
    end else if (advance && delay_down && !freeze[2] && !delay_at_low) begin
      delay <= delay - 1'b1;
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
