// PAM4 slicer of one symbol: corrected sample, decision code and error sign.
module lane_slicer
  import mactan_pkg::*;
(
  input  logic signed [SAMPLE_WIDTH-1:0]     sample,
  input  logic signed [CORRECTION_WIDTH-1:0] correction,
  output logic signed [SAMPLE_WIDTH-1:0]     corrected,
  output logic [1:0]                         decision_code,
  output logic                               error_negative
);

  localparam int DIFFERENCE_WIDTH = CORRECTION_WIDTH + 1;

  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [DIFFERENCE_WIDTH-6:0] level;

  // v = x - c
  assign difference = DIFFERENCE_WIDTH'(sample) - DIFFERENCE_WIDTH'(correction);

  // The thresholds -64, 0, 64 of the decision and -96, -32, 32, 96 of the
  // error all fall on multiples of 32, so both follow from floor(v / 32).
  assign level = difference[DIFFERENCE_WIDTH-1:5];

  always_comb begin
    if (level >= 2) begin
      decision_code = 2'b11;
    end else if (level >= 0) begin
      decision_code = 2'b10;
    end else if (level >= -2) begin
      decision_code = 2'b01;
    end else begin
      decision_code = 2'b00;
    end
  end

  // e = v - 32 d is negative in the lower half of each decision interval.
  assign error_negative = (level == 2) || (level == 0) || (level == -2) || (level <= -4);

  // y = sat8(v)
  assign corrected = (difference > 127) ? 8'sd127
                   : (difference < -128) ? -8'sd128
                   : difference[SAMPLE_WIDTH-1:0];

endmodule
