// Four-state reset bench of the top netlist.
`timescale 1ps / 100fs
module reset_xcheck_top_tb;

  localparam real ClockPeriod = 978.8;
  localparam real BusPeriod = 4000.0;
  localparam real BusPhase = 3800.0;
  localparam int FirstBlock = 8;
  localparam int Blocks = 96;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real reset_length;
  real bus_reset_length;
  int check_cycles;
  string sample_file;
  int samples;
  logic released = 1'b0;

  logic [3327:0] in_data = 'x;
  logic [7:0] in_valid = '0;
  logic hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic data_phase = 1'b0;
  logic hready;

  logic [7:0] out_valid;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // The bus has this one slave. Outside its data phases the interconnect drives hready high.
  assign hready = data_phase ? hreadyout : 1'b1;

  mactan dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hmastlock (1'b0),
    .hready    (hready),
    .hwdata    ('x),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('x),
    .scan_out  ()
  );

  always #(ClockPeriod / 2) clk = ~clk;

  // hclk rises at 3.8 ns and every 4 ns after, so a release at a whole number of 4 ns follows
  // a rising edge by 200 ps, as a release synchronous to hclk does.
  initial begin
    #(BusPhase - BusPeriod / 2);
    forever #(BusPeriod / 2) hclk = ~hclk;
  end

  // RESETS AND SAMPLES
  // Both resets fall at time 0. Outputs are sampled at every falling edge of their clock from the later
  // release on.
  initial begin
    if (!$value$plusargs("reset_ps=%f", reset_length) || !$value$plusargs("bus_reset_ps=%f", bus_reset_length)
        || !$value$plusargs("cycles=%d", check_cycles) || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "reset_xcheck_top_tb: +reset_ps, +bus_reset_ps, +cycles and +samples are needed");
    end
    samples = $fopen(sample_file, "w");
    fork
      #(reset_length) rst_n = 1'b1;
      #(bus_reset_length) hresetn = 1'b1;
    join
    released = 1'b1;
    $fwrite(samples, "release %0t\n", $realtime);
    fork
      for (int cycle = 0; cycle < check_cycles; cycle++) begin
        @(negedge clk);
        $fwrite(samples, "clk %0d out_valid=%b\n", cycle, out_valid);
      end
      for (int cycle = 0; cycle < check_cycles * ClockPeriod / BusPeriod; cycle++) begin
        @(negedge hclk);
        $fwrite(samples, "hclk %0d hreadyout=%b hresp=%b hrdata=%b\n", cycle, hreadyout, hresp, hrdata);
      end
    join
    $fclose(samples);
    $finish;
  end

  // SAMPLE TRAFFIC
  // Every lane gets a run of valid blocks of random samples; inputs change 100 ps after a falling edge.
  initial begin
    int seed;
    seed = 7;
    wait (released);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      #100;
      in_valid = (cycle >= FirstBlock && cycle < FirstBlock + Blocks) ? 8'hff : 8'h00;
      for (int word = 0; word < 104; word++) begin
        in_data[32*word +: 32] = in_valid[0] ? $random(seed) : 'x;
      end
    end
  end

  // BUS TRAFFIC
  // Reads of ID, of lane 3's LANE_STATUS through the bridge and the chains, and of CORR_STATUS. Each
  // read's response is written to the sample file.
  task automatic read(input logic [15:0] address);
    int waits;
    @(posedge hclk);
    #200;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #200;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    data_phase = 1'b1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout !== 1'b0 || waits > 200) begin
        break;
      end
      waits++;
    end
    $fwrite(samples, "transfer address=%h hreadyout=%b hresp=%b hrdata=%h waits=%0d\n", address, hreadyout, hresp,
            hrdata, waits);
    #200;
    data_phase = 1'b0;
  endtask

  initial begin
    wait (released);
    repeat (3) @(posedge hclk);
    read(16'h0000);
    read(16'h1304);
    read(16'h0108);
  end

endmodule
