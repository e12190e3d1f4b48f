// Clock select between the functional clock and the scan clock.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static, so a plain select cannot glitch in use.
  assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
