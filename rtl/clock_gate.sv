// Integrated clock gate of the kit, with scan enable on its test input.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule
