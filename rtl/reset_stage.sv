// One register of the core reset tree.

// Synthesis merges registers with equal inputs, and the tree needs one per branch,
// so each register is kept as its own instance.
(* keep_hierarchy *)
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
