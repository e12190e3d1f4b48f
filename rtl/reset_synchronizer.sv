// Two-stage synchronizer for the asynchronous core reset.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_qn;

  // The first stage is preset to QN high by RESETN and the second is cleared to QN low by SETN.
  // QN of the second stage is then the synchronized active-low reset with no inverter in the path.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(rst_n_sync)
  );

endmodule
