// Shift-mode bench of the lane netlist.
module scan_shift_lane_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 1 << 16;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] patterns [MaxCycles];
  string pattern_file;
  string response_file;
  int cycles;
  int responses;

  mactan_lane dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .scan_en              (1'b1),
    .in_data              ('0),
    .in_valid             (1'b0),
    .out_data             (),
    .out_valid            (),
    .req_in_valid         (1'b0),
    .req_in_write         (1'b0),
    .req_in_hop           ('0),
    .req_in_addr          ('0),
    .req_in_wdata         ('0),
    .req_in_feed_lane     ('0),
    .req_in_feed_delay    ('0),
    .req_out_valid        (),
    .req_out_write        (),
    .req_out_hop          (),
    .req_out_addr         (),
    .req_out_wdata        (),
    .req_out_feed_lane    (),
    .req_out_feed_delay   (),
    .rsp_in_valid         (1'b0),
    .rsp_in_rdata         ('0),
    .rsp_in_feed_valid    (1'b0),
    .rsp_in_feed_error    ('0),
    .rsp_in_feed_decision ('0),
    .rsp_out_valid        (),
    .rsp_out_rdata        (),
    .rsp_out_feed_valid   (),
    .rsp_out_feed_error   (),
    .rsp_out_feed_decision(),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // SHIFT
  // scan_in changes after the falling edge and scan_out is sampled one unit before each rising edge of a
  // 10-unit period. The netlist has no delays, so only the order of events matters.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles >= MaxCycles) begin
      $fatal(1, "scan_shift_lane_tb: +patterns, +responses and +cycles below %0d are needed", MaxCycles);
    end
    $readmemb(pattern_file, patterns, 0, cycles);
    responses = $fopen(response_file, "w");
    scan_in = patterns[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      $fwrite(responses, "%b\n", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      scan_in = patterns[cycle + 1];
    end
    $fclose(responses);
    $finish;
  end

endmodule
