// Core reset synchronizer, test bypass and balanced distribution tree.
module reset_control
  import mactan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic [NUM_LANES-1:0] lane_rst_n,
  output logic                 bridge_rst_n,
  output logic                 correlator_rst_n,
  output logic                 chain_rst_n,
  output logic                 core_ready
);

  logic synchronized_rst_n;
  logic source_rst_n;
  logic [NUM_LANES:0] first_rst_n;
  logic [NUM_LANES:0] second_rst_n;
  logic top_rst_n;

  // SYNCHRONIZER
  reset_synchronizer u_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(synchronized_rst_n)
  );

  assign source_rst_n = test_mode ? rst_n : synchronized_rst_n;

  // BALANCED TREE
  // Branches 0 to 7 go to the lanes, branch 8 to the top's own clk logic.
  for (genvar b = 0; b <= NUM_LANES; b++) begin : g_branch
    reset_stage u_first (
      .clk(clk),
      .rst_n_in(source_rst_n),
      .rst_n_out(first_rst_n[b])
    );
    reset_stage u_second (
      .clk(clk),
      .rst_n_in(first_rst_n[b]),
      .rst_n_out(second_rst_n[b])
    );
  end

  assign lane_rst_n = second_rst_n[NUM_LANES-1:0];

  // TOP BRANCH
  // Two more stages match the lane's pin register and its distribution stage,
  // so the top's registers leave reset on the same edge as the lanes'.
  reset_stage u_top_pin (
    .clk(clk),
    .rst_n_in(second_rst_n[NUM_LANES]),
    .rst_n_out(top_rst_n)
  );

  reset_stage u_bridge (
    .clk(clk),
    .rst_n_in(top_rst_n),
    .rst_n_out(bridge_rst_n)
  );

  reset_stage u_correlator (
    .clk(clk),
    .rst_n_in(top_rst_n),
    .rst_n_out(correlator_rst_n)
  );

  reset_stage u_chain (
    .clk(clk),
    .rst_n_in(top_rst_n),
    .rst_n_out(chain_rst_n)
  );

  // CORE READY
  // Falls one edge after the reset source asserts and rises one edge after the top's registers leave reset.
  always_ff @(posedge clk) begin
    core_ready <= source_rst_n & bridge_rst_n;
  end

endmodule
