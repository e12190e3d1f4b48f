// Shift-mode bench of the top netlist.
module scan_shift_top_tb;

  localparam int Chains = 9;
  localparam int MaxCycles = 1 << 16;

  logic scan_clk = 1'b0;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] patterns [MaxCycles];
  string pattern_file;
  string response_file;
  int cycles;
  int responses;

  // The functional clocks stand still and the clock muxes select scan_clk.
  mactan dut (
    .clk       (1'b0),
    .rst_n     (1'b1),
    .in_data   ('0),
    .in_valid  ('0),
    .out_data  (),
    .out_valid (),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hburst    ('0),
    .hprot     ('0),
    .hmastlock (1'b0),
    .hready    (1'b1),
    .hwdata    ('0),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  // scan_in changes after the falling edge and scan_out is sampled one unit before each rising edge of a
  // 10-unit period. The netlist has no delays, so only the order of events matters.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles >= MaxCycles) begin
      $fatal(1, "scan_shift_top_tb: +patterns, +responses and +cycles below %0d are needed", MaxCycles);
    end
    $readmemb(pattern_file, patterns, 0, cycles);
    responses = $fopen(response_file, "w");
    scan_in = patterns[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      $fwrite(responses, "%b\n", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      scan_in = patterns[cycle + 1];
    end
    $fclose(responses);
    $finish;
  end

endmodule
