// Four-state reset bench of the lane netlist.
`timescale 1ps / 100fs
module reset_xcheck_lane_tb;

  localparam real ClockPeriod = 978.8;
  localparam int FirstBlock = 8;
  localparam int Blocks = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real reset_length;
  int check_cycles;
  string sample_file;
  int samples;

  logic [415:0] in_data = 'x;
  logic in_valid = 1'b0;
  logic req_in_valid = 1'b0;
  logic req_in_write = 1'bx;
  logic [2:0] req_in_hop = 'x;
  logic [7:0] req_in_addr = 'x;
  logic [31:0] req_in_wdata = 'x;
  logic rsp_in_valid = 1'b0;
  logic [31:0] rsp_in_rdata = 'x;

  logic out_valid;
  logic req_out_valid;
  logic rsp_out_valid;
  logic rsp_out_feed_valid;
  logic [2:0] req_out_feed_lane;
  logic [11:0] req_out_feed_delay;

  // Payload inputs are unknown while their valid bits are clear, as the top's unreset payload registers leave
  // them. feed_lane and feed_delay carry the correlator's reset setting, which makes this lane the feed source.
  mactan_lane dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .in_data              (in_data),
    .in_valid             (in_valid),
    .out_data             (),
    .out_valid            (out_valid),
    .req_in_valid         (req_in_valid),
    .req_in_write         (req_in_write),
    .req_in_hop           (req_in_hop),
    .req_in_addr          (req_in_addr),
    .req_in_wdata         (req_in_wdata),
    .req_in_feed_lane     (3'd0),
    .req_in_feed_delay    (12'd468),
    .req_out_valid        (req_out_valid),
    .req_out_write        (),
    .req_out_hop          (),
    .req_out_addr         (),
    .req_out_wdata        (),
    .req_out_feed_lane    (req_out_feed_lane),
    .req_out_feed_delay   (req_out_feed_delay),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_rdata         (rsp_in_rdata),
    .rsp_in_feed_valid    (1'b0),
    .rsp_in_feed_error    ('x),
    .rsp_in_feed_decision ('x),
    .rsp_out_valid        (rsp_out_valid),
    .rsp_out_rdata        (),
    .rsp_out_feed_valid   (rsp_out_feed_valid),
    .rsp_out_feed_error   (),
    .rsp_out_feed_decision(),
    .scan_in              ('x),
    .scan_out             ()
  );

  always #(ClockPeriod / 2) clk = ~clk;

  // RESET AND SAMPLES
  // rst_n falls at time 0 and rises between clock edges. Outputs are sampled at every falling edge from
  // the release on.
  initial begin
    if (!$value$plusargs("reset_ps=%f", reset_length) || !$value$plusargs("cycles=%d", check_cycles)
        || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "reset_xcheck_lane_tb: +reset_ps, +cycles and +samples are needed");
    end
    samples = $fopen(sample_file, "w");
    #(reset_length) rst_n = 1'b1;
    $fwrite(samples, "release %0t\n", $realtime);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      $fwrite(samples, "clk %0d out_valid=%b req_out_valid=%b rsp_out_valid=%b rsp_out_feed_valid=%b req_out_feed_lane=%b req_out_feed_delay=%b\n",
              cycle, out_valid, req_out_valid, rsp_out_valid, rsp_out_feed_valid, req_out_feed_lane,
              req_out_feed_delay);
    end
    $fclose(samples);
    $finish;
  end

  // TRAFFIC
  // Inputs change 100 ps after each falling edge: a run of valid blocks of random samples, a read that this
  // lane takes (LANE_STATUS), a read that it passes east and a response that it passes west.
  initial begin
    int seed;
    seed = 7;
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      #100;
      in_valid = cycle >= FirstBlock && cycle < FirstBlock + Blocks;
      for (int word = 0; word < 13; word++) begin
        in_data[32*word +: 32] = in_valid ? $random(seed) : 'x;
      end
      req_in_valid = cycle == 20 || cycle == 24;
      req_in_write = req_in_valid ? 1'b0 : 1'bx;
      req_in_hop = cycle == 20 ? 3'd0 : cycle == 24 ? 3'd3 : 'x;
      req_in_addr = req_in_valid ? 8'h04 : 'x;
      req_in_wdata = req_in_valid ? 32'h0 : 'x;
      rsp_in_valid = cycle == 40;
      rsp_in_rdata = rsp_in_valid ? 32'h1234_5678 : 'x;
    end
  end

endmodule
