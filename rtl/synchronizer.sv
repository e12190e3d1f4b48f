// Two-flop synchronizer for a single-bit level.
module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // No reset, so the copy always follows its source, also while the receiving domain is in reset.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
