// Block counter, history fill and write address, and the end of each adaptation period.
module lane_blocks
  import mactan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  period_log2,
  output logic [15:0] blocks_sliced,
  output logic [6:0]  fill,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic        period_end
);

  logic        block_clock;
  logic        held;
  logic [14:0] period_mask;

  clock_gate u_gate (
    .clk          (clk),
    .enable       (advance | ~rst_n),
    .test_enable  (scan_en),
    .gated_clock  (block_clock)
  );

  // COUNTERS
  // blocks_sliced is the number of the block that the next advance slices.
  // held is set once the decision registers hold a block to write.
  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      blocks_sliced <= '0;
      held <= 1'b0;
      fill <= '0;
      write_address <= '0;
    end else begin
      blocks_sliced <= blocks_sliced + 16'd1;
      held <= 1'b1;
      write_address <= blocks_sliced[5:0];
      if (held && fill != 7'(HISTORY_DEPTH)) begin
        fill <= fill + 7'd1;
      end
    end
  end

  // HISTORY WRITE
  // Block B is written at the advance after its slice, to address B mod 64.
  assign write_enable = advance & held;

  // PERIOD END
  // The advance that slices block B + 1 copies block B into the sections'
  // adaptation, and the flag travels with it. B is the last block of its
  // period when B + 1 is a multiple of 2^N.
  assign period_mask = 15'((32'd1 << period_log2) - 32'd1);
  assign period_end = held && ((blocks_sliced[14:0] & period_mask) == '0);

endmodule
