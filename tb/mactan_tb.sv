`timescale 1ns / 1ps

module mactan_tb;
  import mactan_pkg::*;

  // SIZES AND LIMITS
  localparam int LANES = NUM_LANES;
  localparam int BITS = BLOCK_WIDTH;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_WORDS = 4096;
  localparam int RING = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int HANG_LIMIT = 1000;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE = 1.37;
  localparam real RESET_MIN_NS = 20.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int FIRST_TAIL_BLOCK = DELAY_MIN / SYMBOLS;
  localparam int FIRST_STEP_BLOCKS = 128 + 4;

  // ADDRESS MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] SCRATCH = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CORR_CTRL = 16'h0100;
  localparam logic [15:0] CORR_DELAY = 16'h0104;
  localparam logic [15:0] CORR_STATUS = 16'h0108;
  localparam logic [15:0] CORR_COUNT = 16'h0200;
  localparam int LANE_CTRL = 'h00;
  localparam int LANE_STATUS = 'h04;
  localparam int DECAY_MIN = 'h08;
  localparam int DECAY_MAX = 'h0C;
  localparam int SEC_CTRL = 'h00;
  localparam int SEC_DELAY = 'h04;
  localparam int SEC_DELAY_WRITTEN = 'h08;
  localparam int SEC_DECAY = 'h0C;
  localparam int SEC_GAIN = 'h10;
  localparam int SEC_STATUS = 'h14;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4952;

  // AHB CODES
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;
  localparam logic [31:0] DUMMY_DATA = 32'hD0D0_D0D0;

  // EXPECTED RESPONSES
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_DATA = 2;
  localparam int EXPECT_ERROR = 3;
  localparam int EXPECT_DATA_OR_ERROR = 4;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES*BITS-1:0] in_data = '0;
  logic [LANES-1:0] in_valid = '0;
  wire [LANES*BITS-1:0] out_data;
  wire [LANES-1:0] out_valid;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic hmastlock = 1'b0;
  wire hready;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // In the test-mode run the bench's own clocks follow scan_clk, and the
  // clk and hclk pins of the design are held low.
  logic scan_run = 1'b0;
  wire clk_pin = scan_run ? 1'b0 : clk;
  wire hclk_pin = scan_run ? 1'b0 : hclk;
  wire scan_clk = scan_run ? clk : 1'b0;

  mactan dut (
    .clk(clk_pin),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .hclk(hclk_pin),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real clk_period = 0.9788;
  logic clocks_started = 1'b0;
  int error_count = 0;

  function automatic real core_period();
    return scan_run ? SCAN_PERIOD : clk_period;
  endfunction

  // The 20 ns minimum of rst_n covers three hclk periods and the 6-cycle
  // reset tree at the functional clocks. In test mode both trees run on
  // scan_clk, so the same margin takes 10 of its cycles.
  function automatic real minimum_reset();
    return scan_run ? 10 * SCAN_PERIOD : RESET_MIN_NS;
  endfunction

  // RANDOM NUMBERS
  // One xorshift state per process keeps every run repeatable for a seed.
  // The states live in an array and are never passed as inout arguments,
  // which Verilator 5.046 may localize and clear.
  localparam int TEST_RANDOM = 0;
  localparam int LANE_RANDOM = 1;
  localparam int BUS_RANDOM = 2;
  logic [63:0] random_state [3];

  function automatic logic [31:0] next_random(int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    logic [31:0] value;
    value = next_random(stream);
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [BITS-1:0] random_block(int stream);
    logic [BITS-1:0] block;
    for (int w = 0; w < BITS / 32; w++) block[32*w +: 32] = next_random(stream);
    return block;
  endfunction

  // Samples 32 d + e with decisions d of +-1 and errors e of +-3, so that a
  // correction of at most 1 LSB changes no decision and no error sign. Each
  // group holds two errors of each sign unless the block is biased, where
  // every error is +3.
  function automatic logic [BITS-1:0] balanced_block(int stream, bit biased);
    logic [BITS-1:0] block;
    logic [3:0] negative;
    int sample;
    for (int j = 0; j < SYMBOLS / 4; j++) begin
      case (random_below(stream, 6))
        0: negative = 4'b0011;
        1: negative = 4'b0101;
        2: negative = 4'b0110;
        3: negative = 4'b1001;
        4: negative = 4'b1010;
        default: negative = 4'b1100;
      endcase
      for (int q = 0; q < 4; q++) begin
        sample = (random_below(stream, 2) == 0) ? 32 : -32;
        sample += (negative[q] && !biased) ? -3 : 3;
        block[8*(4*j + q) +: 8] = 8'(sample);
      end
    end
    return block;
  endfunction

  // REPORTING
  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL %s t=%0.3f ns: %s", test_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  task automatic stop_on_fault(string message);
    error_count++;
    $display("BENCH FAIL %s t=%0.3f ns: %s", test_name, $realtime, message);
    $finish;
  endtask

  task automatic finish_run();
    $display("INFO %s: %0d clk cycles, %0.1f ns simulated", test_name, clk_cycle, $realtime);
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // CLOCKS
  initial begin : core_clock
    longint half_periods;
    real next_edge;
    half_periods = 0;
    wait (clocks_started);
    forever begin
      half_periods++;
      next_edge = half_periods * core_period() / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin : bus_clock
    #(HCLK_PHASE);
    while (scan_run) begin
      @(clk);
      hclk = clk;
    end
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    stop_on_fault($sformatf("watchdog: the run did not finish (lane 0 sent %0d of %0d, %0d of %0d AHB commands done)",
                            drive_next[0], drive_end[0], done_count, command_count));
  end

  // CASE FILES
  logic [BITS-1:0] in_memory [LANES*MAX_BLOCKS];
  logic [BITS-1:0] out_memory [LANES*MAX_BLOCKS];
  logic [BITS-1:0] out2_memory [LANES*MAX_BLOCKS];
  logic [31:0] meta_memory [64];
  logic [31:0] setup_memory [MAX_WORDS];
  logic [31:0] final_memory [MAX_WORDS];
  logic [31:0] corr_memory [64];
  int meta_words = 0;
  int case_blocks = 0;
  int case_resume = 0;
  int setup_count = 0;
  int final_count = 0;
  int corr_count = 0;

  function automatic bit is_hex_digit(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Counts the data words of a hex file and checks that each has the given
  // number of digits (0 skips that check). Returns -1 for a missing file.
  task automatic scan_hex_file(string path, int digits, output int words);
    int fd;
    int status;
    string line;
    int length;
    int run;
    words = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    words = 0;
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status == 0) break;
      length = line.len();
      for (int i = 0; i + 1 < length; i++) begin
        if (line.getc(i) == "/" && line.getc(i + 1) == "/") begin
          length = i;
          break;
        end
      end
      run = 0;
      for (int i = 0; i < length; i++) begin
        if (is_hex_digit(line.getc(i))) begin
          run++;
        end else if (run > 0) begin
          if (digits > 0 && run != digits)
            fail($sformatf("%s: word %0d has %0d digits, %0d expected", path, words + 1, run, digits));
          words++;
          run = 0;
        end
      end
      if (run > 0) begin
        if (digits > 0 && run != digits)
          fail($sformatf("%s: word %0d has %0d digits, %0d expected", path, words + 1, run, digits));
        words++;
      end
    end
    $fclose(fd);
  endtask

  task automatic require_file(string path, int digits, int expected);
    int words;
    scan_hex_file(path, digits, words);
    if (words < 0) stop_on_fault($sformatf("missing case file %s", path));
    if (words != expected)
      stop_on_fault($sformatf("%s holds %0d words, %0d expected", path, words, expected));
  endtask

  task automatic load_case(string name);
    string folder;
    string path;
    int words;
    folder = {"tests/cases/", name, "/"};
    path = {folder, "meta.hex"};
    scan_hex_file(path, 0, words);
    if (words < 0) stop_on_fault($sformatf("missing case file %s", path));
    else if (words < 5 || words > 64) stop_on_fault($sformatf("%s holds %0d words, 5 to 64 expected", path, words));
    meta_words = words;
    $readmemh(path, meta_memory, 0, words - 1);
    case_blocks = int'(meta_memory[0]);
    case_resume = int'(meta_memory[1]);
    setup_count = int'(meta_memory[2]);
    final_count = int'(meta_memory[3]);
    corr_count = int'(meta_memory[4]);
    if (case_blocks > MAX_BLOCKS) stop_on_fault($sformatf("case %s has %0d blocks, the bench holds %0d", name, case_blocks, MAX_BLOCKS));
    if (case_resume >= case_blocks && case_resume != 0) stop_on_fault($sformatf("case %s resumes at block %0d of %0d", name, case_resume, case_blocks));
    if (2 * setup_count > MAX_WORDS || 2 * final_count > MAX_WORDS) stop_on_fault("setup.hex or final.hex too long for the bench");
    if (corr_count != 0 && corr_count != 64) stop_on_fault($sformatf("corr.hex count %0d, 64 expected", corr_count));
    for (int l = 0; l < LANES; l++) begin
      if (case_blocks > 0) begin
        path = $sformatf("%sin_%0d.hex", folder, l);
        require_file(path, 2 * SYMBOLS, case_blocks);
        $readmemh(path, in_memory, l * MAX_BLOCKS, l * MAX_BLOCKS + case_blocks - 1);
        path = $sformatf("%sout_%0d.hex", folder, l);
        require_file(path, 2 * SYMBOLS, case_blocks);
        $readmemh(path, out_memory, l * MAX_BLOCKS, l * MAX_BLOCKS + case_blocks - 1);
      end
      if (case_resume > 0) begin
        path = $sformatf("%sout2_%0d.hex", folder, l);
        require_file(path, 2 * SYMBOLS, case_blocks - case_resume);
        $readmemh(path, out2_memory, l * MAX_BLOCKS, l * MAX_BLOCKS + case_blocks - case_resume - 1);
      end
    end
    if (setup_count > 0) begin
      path = {folder, "setup.hex"};
      require_file(path, 0, 2 * setup_count);
      $readmemh(path, setup_memory, 0, 2 * setup_count - 1);
    end
    if (final_count > 0) begin
      path = {folder, "final.hex"};
      require_file(path, 0, 2 * final_count);
      $readmemh(path, final_memory, 0, 2 * final_count - 1);
    end
    if (corr_count > 0) begin
      path = {folder, "corr.hex"};
      require_file(path, 0, corr_count);
      $readmemh(path, corr_memory, 0, corr_count - 1);
    end
    $display("INFO case %s: %0d blocks, resume %0d, %0d setup writes, %0d final reads, %0d counters",
             name, case_blocks, case_resume, setup_count, final_count, corr_count);
  endtask

  // LANE DRIVERS
  // Each lane sends blocks drive_next .. drive_end - 1 of the selected source.
  // Idle cycles carry random data, which must not change any result.
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_SELF = 1;
  localparam int SOURCE_LEVEL = 2;
  localparam int SOURCE_BALANCED = 3;
  localparam logic [7:0] LEVEL_SAMPLE = 8'd96;
  logic drive_enable = 1'b0;
  int drive_source = SOURCE_CASE;
  int drive_segment = 1;
  logic [LANES-1:0] drive_lanes = '1;
  int gap_percent = 0;
  int drive_next [LANES];
  int drive_end [LANES];
  int idle_run [LANES];
  logic [LANES-1:0] expect_valid = '0;
  logic [BITS-1:0] expect_data [LANES];
  int expect_block [LANES];
  int expect_segment [LANES];

  always @(posedge clk) begin : lane_driver
    logic send;
    int block;
    logic [BITS-1:0] block_in;
    logic [BITS-1:0] block_out;
    for (int l = 0; l < LANES; l++) begin
      send = drive_enable && drive_lanes[l] && drive_next[l] < drive_end[l];
      if (send && gap_percent > 0) begin
        if (idle_run[l] > 0) begin
          idle_run[l]--;
          send = 1'b0;
        end else if (random_below(LANE_RANDOM, 100) < gap_percent) begin
          send = 1'b0;
        end else if (random_below(LANE_RANDOM, 200) == 0) begin
          idle_run[l] = 1 + random_below(LANE_RANDOM, 40);
        end
      end
      if (send) begin
        block = drive_next[l];
        drive_next[l]++;
        if (drive_source == SOURCE_SELF) begin
          block_in = random_block(LANE_RANDOM);
          block_out = block_in;
        end else if (drive_source == SOURCE_LEVEL) begin
          block_in = {SYMBOLS{LEVEL_SAMPLE}};
          block_out = block_in;
        end else if (drive_source == SOURCE_BALANCED) begin
          block_in = balanced_block(LANE_RANDOM, block < FIRST_TAIL_BLOCK);
          block_out = block_in;
        end else begin
          block_in = in_memory[l * MAX_BLOCKS + block];
          if (drive_segment == 2) block_out = out2_memory[l * MAX_BLOCKS + block - case_resume];
          else block_out = out_memory[l * MAX_BLOCKS + block];
        end
        in_valid[l] <= 1'b1;
        in_data[l*BITS +: BITS] <= block_in;
        expect_valid[l] <= 1'b1;
        expect_data[l] <= block_out;
        expect_block[l] <= block;
        expect_segment[l] <= drive_segment;
      end else begin
        in_valid[l] <= 1'b0;
        in_data[l*BITS +: BITS] <= random_block(LANE_RANDOM);
        expect_valid[l] <= 1'b0;
      end
    end
  end

  // OUTPUT CHECKERS
  // A four-stage line per lane holds what was sampled at in_valid, so the
  // entry leaving it is what out_valid and out_data must show now.
  // Around a core reset the line is judged by the reset window: samples up to
  // 2 edges after the first edge that follows the fall of rst_n are strict,
  // the next 3 may show the block or drop it (the spec gives the entry into
  // reset as 4 cycles, we allow one either side), and from then until 10
  // edges after rst_n rises out_valid must stay low.
  longint clk_cycle = 0;
  logic check_enable = 1'b0;
  logic line_valid [LANES][4];
  logic [BITS-1:0] line_data [LANES][4];
  int line_block [LANES][4];
  int line_segment [LANES][4];
  longint window_start = -1;
  longint window_end = -1;
  logic [LANES-1:0] lane_cut = '0;
  int received [LANES];
  logic measure_enable = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_symbols = 0;

  task automatic compare_block(int lane, int block, int segment, logic [BITS-1:0] got, logic [BITS-1:0] want);
    int first;
    int differing;
    if (got === want) return;
    first = -1;
    differing = 0;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (got[8*k +: 8] !== want[8*k +: 8]) begin
        if (first < 0) first = k;
        differing++;
      end
    end
    fail($sformatf("lane %0d block %0d (segment %0d): %0d symbols differ, first symbol %0d got %0d expected %0d",
                   lane, block, segment, differing, first,
                   $signed(got[8*first +: 8]), $signed(want[8*first +: 8])));
  endtask

  always @(posedge clk) begin : output_checker
    int mode;
    int lanes_out;
    logic got_valid;
    logic [BITS-1:0] got_data;
    clk_cycle++;
    mode = 0;
    if (window_start >= 0 && clk_cycle >= window_start + 3 && (window_end < 0 || clk_cycle <= window_end))
      mode = (clk_cycle <= window_start + 5) ? 1 : 2;
    lanes_out = 0;
    for (int l = 0; l < LANES; l++) begin
      got_valid = out_valid[l];
      got_data = out_data[l*BITS +: BITS];
      if (check_enable) begin
        if (got_valid) begin
          received[l]++;
          lanes_out++;
        end
        if (mode == 2) begin
          if (got_valid) fail($sformatf("lane %0d: out_valid set while the core reset holds the lane", l));
        end else if (mode == 1) begin
          if (line_valid[l][3]) begin
            if (got_valid) begin
              if (lane_cut[l]) fail($sformatf("lane %0d: out_valid after an earlier block was dropped by the reset", l));
              else compare_block(l, line_block[l][3], line_segment[l][3], got_data, line_data[l][3]);
            end else begin
              lane_cut[l] = 1'b1;
            end
          end else if (got_valid) begin
            fail($sformatf("lane %0d: out_valid without a block 4 cycles earlier", l));
          end
        end else begin
          if (line_valid[l][3] && !got_valid)
            fail($sformatf("lane %0d: block %0d (segment %0d) sent, out_valid low 4 cycles later",
                           l, line_block[l][3], line_segment[l][3]));
          else if (!line_valid[l][3] && got_valid)
            fail($sformatf("lane %0d: out_valid without a block 4 cycles earlier", l));
          else if (got_valid)
            compare_block(l, line_block[l][3], line_segment[l][3], got_data, line_data[l][3]);
        end
      end
      for (int s = 3; s > 0; s--) begin
        line_valid[l][s] = line_valid[l][s-1];
        line_data[l][s] = line_data[l][s-1];
        line_block[l][s] = line_block[l][s-1];
        line_segment[l][s] = line_segment[l][s-1];
      end
      line_valid[l][0] = expect_valid[l];
      line_data[l][0] = expect_data[l];
      line_block[l][0] = expect_block[l];
      line_segment[l][0] = expect_segment[l];
      if (expect_valid[l] !== in_valid[l]) stop_on_fault("bench fault: driver and checker disagree");
    end
    if (measure_enable && lanes_out > 0) begin
      if (measure_first < 0) measure_first = clk_cycle;
      measure_last = clk_cycle;
      measure_symbols += SYMBOLS * lanes_out;
    end
  end

  // AHB MASTER
  // Commands are queued by the test and issued back to back. A command with
  // hsel low goes to a second slave of the bench, which inserts its own wait
  // states, so the dut sees its next address phase with hready low.
  logic [1:0] command_trans [RING];
  logic command_select [RING];
  logic [15:0] command_address [RING];
  logic command_write [RING];
  logic [2:0] command_size [RING];
  logic [2:0] command_burst [RING];
  logic [31:0] command_wdata [RING];
  int command_expect [RING];
  logic [31:0] command_want [RING];
  logic [31:0] command_mask [RING];
  int command_max_waits [RING];
  int command_min_waits [RING];
  int command_dummy_waits [RING];
  logic result_done [RING];
  logic result_aborted [RING];
  logic result_accepted [RING];
  logic result_error [RING];
  logic [31:0] result_data [RING];
  int result_waits [RING];
  longint result_accept_edge [RING];
  realtime result_accept_time [RING];

  int command_count = 0;
  int command_issued = 0;
  int done_count = 0;
  longint hclk_cycle = 0;
  int address_id = -1;
  int data_id = -1;
  logic data_dummy = 1'b0;
  int data_waits = 0;
  logic error_first = 1'b0;
  int dummy_left = 0;
  logic bus_dummy = 1'b0;
  logic dummy_ready = 1'b1;
  int hreset_left = 6;
  longint hreset_release_edge = -1;
  longint hreset_edge = -1;
  int hreset_length = 2;
  int arm_id = -1;
  int arm_offset = 0;
  logic drive_in_reset = 1'b0;
  event accept_event;

  assign hready = bus_dummy ? dummy_ready : hreadyout;
  wire bus_resp = bus_dummy ? 1'b0 : hresp;
  wire [31:0] bus_rdata = bus_dummy ? DUMMY_DATA : hrdata;

  function automatic string describe(int id);
    int i;
    i = id % RING;
    return $sformatf("%s %s 0x%04h size %0d (command %0d)",
                     command_trans[i] == NONSEQ ? "NONSEQ" : command_trans[i] == SEQ ? "SEQ" :
                     command_trans[i] == BUSY ? "BUSY" : "IDLE",
                     command_write[i] ? "write" : "read", command_address[i], command_size[i], id);
  endfunction

  task automatic complete(int id, logic response, logic [31:0] data, int waits);
    int i;
    logic match;
    i = id % RING;
    result_done[i] = 1'b1;
    result_error[i] = response;
    result_data[i] = data;
    result_waits[i] = waits;
    done_count++;
    match = ((data ^ command_want[i]) & command_mask[i]) == 32'h0;
    case (command_expect[i])
      EXPECT_OKAY:
        if (response) fail({describe(id), ": ERROR, OKAY expected"});
      EXPECT_DATA:
        if (response) fail({describe(id), $sformatf(": ERROR, OKAY with 0x%08h expected", command_want[i])});
        else if (!match) fail({describe(id), $sformatf(": read 0x%08h, expected 0x%08h (mask 0x%08h)", data, command_want[i], command_mask[i])});
      EXPECT_ERROR:
        if (!response) fail({describe(id), ": OKAY, ERROR expected"});
      EXPECT_DATA_OR_ERROR:
        if (!response && !match)
          fail({describe(id), $sformatf(": OKAY with 0x%08h, expected ERROR or 0x%08h", data, command_want[i])});
      default: ;
    endcase
    if (command_max_waits[i] >= 0 && waits > command_max_waits[i])
      fail({describe(id), $sformatf(": %0d wait states, at most %0d expected", waits, command_max_waits[i])});
    if (!response && waits < command_min_waits[i])
      fail({describe(id), $sformatf(": %0d wait states, at least %0d expected", waits, command_min_waits[i])});
  endtask

  task automatic abort(int id);
    int i;
    if (id < 0) return;
    i = id % RING;
    if (result_done[i]) return;
    result_done[i] = 1'b1;
    result_aborted[i] = 1'b1;
    done_count++;
  endtask

  task automatic issue_next();
    int i;
    if (command_issued < command_count && !(arm_id >= 0 && command_issued > arm_id) && hreset_edge < 0) begin
      address_id = command_issued;
      command_issued++;
      i = address_id % RING;
      hsel <= command_select[i];
      haddr <= command_address[i];
      htrans <= command_trans[i];
      hwrite <= command_write[i];
      hsize <= command_size[i];
      hburst <= command_burst[i];
      hprot <= 4'(next_random(BUS_RANDOM));
      hmastlock <= (random_below(BUS_RANDOM, 8) == 0);
    end else begin
      address_id = -1;
      hsel <= 1'b0;
      htrans <= IDLE;
      haddr <= 16'(next_random(BUS_RANDOM));
      hwrite <= 1'b0;
      hsize <= WORD;
      hburst <= 3'b000;
      hmastlock <= 1'b0;
    end
  endtask

  always @(posedge hclk) begin : ahb_master
    logic releasing;
    int i;
    hclk_cycle++;
    releasing = 1'b0;
    if (hreset_left > 0) begin
      hreset_left--;
      if (hreset_left == 0) begin
        hresetn <= 1'b1;
        releasing = 1'b1;
        hreset_release_edge = hclk_cycle;
        arm_id = -1;
      end
    end
    if (!hresetn) begin
      abort(data_id);
      abort(address_id);
      data_id = -1;
      address_id = -1;
      data_dummy = 1'b0;
      bus_dummy <= 1'b0;
      dummy_ready <= 1'b1;
      error_first = 1'b0;
      if (releasing) begin
        issue_next();
      end else if (drive_in_reset) begin
        hsel <= 1'b1;
        haddr <= SCRATCH;
        htrans <= NONSEQ;
        hwrite <= 1'b1;
        hsize <= WORD;
        hwdata <= 32'hBAD0_0BAD;
      end else begin
        hsel <= 1'b0;
        htrans <= IDLE;
      end
    end else begin
      if (hready) begin
        if (error_first && !bus_resp) fail("ERROR response: hresp low in its second cycle");
        if (!error_first && bus_resp) fail("hresp high with hready high and no first ERROR cycle");
        if (data_id >= 0) complete(data_id, bus_resp, bus_rdata, data_waits);
        if (address_id >= 0) begin
          i = address_id % RING;
          result_accepted[i] = 1'b1;
          result_accept_edge[i] = hclk_cycle;
          result_accept_time[i] = $realtime;
          -> accept_event;
          if (address_id == arm_id) hreset_edge = hclk_cycle + longint'(arm_offset);
          data_id = address_id;
          data_waits = 0;
          data_dummy = !command_select[i];
          if (data_dummy) begin
            dummy_left = command_dummy_waits[i];
            dummy_ready <= (dummy_left == 0);
          end
          hwdata <= command_write[i] ? command_wdata[i] : next_random(BUS_RANDOM);
        end else begin
          data_id = -1;
          data_dummy = 1'b0;
        end
        bus_dummy <= data_dummy;
        issue_next();
      end else begin
        data_waits++;
        if (error_first) fail("ERROR response: hready low in its second cycle");
        if (data_id < 0) fail("hreadyout low with no transfer in its data phase");
        if (data_dummy) begin
          dummy_left--;
          dummy_ready <= (dummy_left <= 0);
        end
        if (data_waits == HANG_LIMIT) stop_on_fault({describe(data_id), ": no response within the wait limit"});
      end
      error_first = !hready && bus_resp;
    end
    if (hreset_edge >= 0 && hreset_edge == hclk_cycle) begin
      hresetn <= 1'b0;
      hreset_left = hreset_length;
      hreset_edge = -1;
    end
  end

  // AHB COMMANDS
  function automatic bit is_top(logic [15:0] address);
    return address < 16'h0010;
  endfunction

  function automatic int push(logic [1:0] trans, logic select, logic [15:0] address, logic write, logic [2:0] size,
                              logic [31:0] wdata, int kind, logic [31:0] want, logic [31:0] mask);
    int id;
    int i;
    id = command_count;
    i = id % RING;
    if (id - done_count >= RING) begin
      $display("BENCH FAIL bench fault: command ring overflow");
      $finish;
    end
    command_trans[i] = trans;
    command_select[i] = select;
    command_address[i] = address;
    command_write[i] = write;
    command_size[i] = size;
    command_burst[i] = (random_below(TEST_RANDOM, 2) == 0) ? 3'b000 : 3'b001;
    command_wdata[i] = wdata;
    command_expect[i] = kind;
    command_want[i] = want;
    command_mask[i] = mask;
    command_max_waits[i] = -1;
    command_min_waits[i] = 0;
    command_dummy_waits[i] = 0;
    if (select && trans[1] && size == WORD && address[1:0] == 2'b00 && kind != EXPECT_ERROR) begin
      if (is_top(address)) command_max_waits[i] = 0;
      else command_min_waits[i] = 1;
    end
    if (select && !trans[1]) command_max_waits[i] = 0;
    result_done[i] = 1'b0;
    result_aborted[i] = 1'b0;
    result_accepted[i] = 1'b0;
    result_error[i] = 1'b0;
    result_data[i] = '0;
    result_waits[i] = 0;
    command_count++;
    return id;
  endfunction

  function automatic int write_word(logic [15:0] address, logic [31:0] data);
    return push(NONSEQ, 1'b1, address, 1'b1, WORD, data, EXPECT_OKAY, '0, '0);
  endfunction

  function automatic int read_word(logic [15:0] address, logic [31:0] want);
    return push(NONSEQ, 1'b1, address, 1'b0, WORD, '0, EXPECT_DATA, want, '1);
  endfunction

  function automatic int read_masked(logic [15:0] address, logic [31:0] want, logic [31:0] mask);
    return push(NONSEQ, 1'b1, address, 1'b0, WORD, '0, EXPECT_DATA, want, mask);
  endfunction

  function automatic int read_okay(logic [15:0] address);
    return push(NONSEQ, 1'b1, address, 1'b0, WORD, '0, EXPECT_OKAY, '0, '0);
  endfunction

  function automatic int access_error(logic [15:0] address, logic write, logic [2:0] size);
    return push(NONSEQ, 1'b1, address, write, size, next_random(TEST_RANDOM), EXPECT_ERROR, '0, '0);
  endfunction

  function automatic int dummy_access(logic [15:0] address, logic write, logic [31:0] data, int waits);
    int id;
    id = push(NONSEQ, 1'b0, address, write, WORD, data, EXPECT_DATA, write ? 32'h0 : DUMMY_DATA, write ? 32'h0 : 32'hFFFF_FFFF);
    command_dummy_waits[id % RING] = waits;
    command_max_waits[id % RING] = waits;
    command_min_waits[id % RING] = waits;
    return id;
  endfunction

  function automatic logic [15:0] lane_address(int lane, int offset);
    return 16'h1000 + 16'(256 * lane + offset);
  endfunction

  function automatic logic [15:0] section_address(int lane, int section, int offset);
    return lane_address(lane, 32 + 32 * section + offset);
  endfunction

  // A block is written to the history at the advance after its slice, so
  // the fill lags the sliced count by one.
  function automatic logic [31:0] lane_status_value(int blocks);
    int fill;
    fill = blocks == 0 ? 0 : blocks - 1 < HISTORY_DEPTH ? blocks - 1 : HISTORY_DEPTH;
    return {16'(blocks), 9'b0, 7'(fill)};
  endfunction

  task automatic ahb_wait(int id);
    while (!result_done[id % RING]) @(posedge hclk);
  endtask

  task automatic ahb_sync();
    while (done_count < command_count) @(posedge hclk);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    int id;
    id = read_okay(address);
    ahb_wait(id);
    data = result_data[id % RING];
  endtask

  task automatic wait_accept(int id, output realtime accepted);
    while (!result_accepted[id % RING]) @(accept_event);
    accepted = result_accept_time[id % RING];
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // RESETS
  longint fall_hclk = 0;
  realtime fall_time = 0.0;

  task automatic core_reset_fall();
    window_start = clk_cycle + 1;
    window_end = -1;
    lane_cut = '0;
    fall_hclk = hclk_cycle;
    fall_time = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    window_end = clk_cycle + 11;
  endtask

  task automatic wait_until_reset_length();
    #(fall_time + RESET_MIN_NS - $realtime);
  endtask

  task automatic core_reset_pulse(real length);
    core_reset_fall();
    #(length);
    core_reset_rise();
  endtask

  // Polls STATUS until the core is ready, each poll followed in the next
  // cycle by a core-side read. The read that follows the first poll showing
  // the core ready is the first core-side access after the reset and must
  // return its true value.
  task automatic first_core_access(logic [15:0] address, logic [31:0] want);
    int status_id;
    int access_id;
    for (int poll = 0; poll < 200; poll++) begin
      status_id = read_okay(STATUS);
      access_id = push(NONSEQ, 1'b1, address, 1'b0, WORD, '0, EXPECT_NONE, '0, '0);
      ahb_wait(access_id);
      if (result_data[status_id % RING][0]) begin
        if (result_error[access_id % RING])
          fail({describe(access_id), ": ERROR in the first access after STATUS[0] rose"});
        else if (result_data[access_id % RING] !== want)
          fail({describe(access_id), $sformatf(": first access after STATUS[0] rose read 0x%08h, expected 0x%08h",
                                               result_data[access_id % RING], want)});
        return;
      end
    end
    stop_on_fault("STATUS[0] did not rise after the core reset");
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(STATUS, value);
      if (value[0]) return;
    end
    stop_on_fault("STATUS[0] did not rise");
  endtask

  task automatic start_up();
    hreset_left = 6;
    #(25.0 + random_below(TEST_RANDOM, 1000) / 1000.0);
    rst_n = 1'b1;
    wait_clk(12);
    check_enable = 1'b1;
    wait_core_ready();
  endtask

  // RELEASE OF THE CORE RESET
  // rst_n rises in the middle of a clk cycle, and every lane gets a block in
  // every cycle from the next edge on. The lanes leave reset on one edge, 6
  // edges after rst_n rises (4 in test mode, which bypasses the two
  // synchronizer stages). Blocks sampled up to that edge are dropped, and
  // every later one must come out. Sections are disabled after the reset,
  // so each output equals its input.
  task automatic check_release(int blocks);
    int stages;
    stages = scan_run ? 4 : 6;
    ahb_sync();
    if (drive_enable) stop_on_fault("bench: traffic running before the release check");
    core_reset_fall();
    wait_clk(12);
    #(0.4 * core_period());
    rst_n = 1'b1;
    window_end = clk_cycle + longint'(stages) + 4;
    start_traffic(SOURCE_SELF, 3, 0, blocks, 0, '1);
    first_core_access(section_address(0, 0, SEC_CTRL), 32'h100);
    wait_traffic();
    drive_lanes = '1;
    check_lane_status(blocks - stages + 1);
  endtask

  // TRAFFIC
  task automatic start_traffic(int source, int segment, int first, int last, int gaps, logic [LANES-1:0] lanes);
    drive_source = source;
    drive_segment = segment;
    drive_lanes = lanes;
    gap_percent = gaps;
    for (int l = 0; l < LANES; l++) begin
      drive_next[l] = first;
      drive_end[l] = last;
      idle_run[l] = 0;
    end
    drive_enable = 1'b1;
  endtask

  function automatic bit traffic_running();
    for (int l = 0; l < LANES; l++)
      if (drive_lanes[l] && drive_next[l] < drive_end[l]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_traffic();
    while (traffic_running()) @(posedge clk);
    drive_enable = 1'b0;
    wait_clk(8);
  endtask

  task automatic wait_lane_block(int block);
    while (drive_next[0] < block) @(posedge clk);
  endtask

  task automatic send_self_blocks(int lane, int count);
    start_traffic(SOURCE_SELF, 3, 0, count, 0, LANES'(1) << lane);
    wait_traffic();
    drive_lanes = '1;
  endtask

  // CASE STEPS
  task automatic apply_setup();
    int id;
    for (int k = 0; k < setup_count; k++) begin
      if (setup_memory[2*k][31:16] != 16'h0)
        stop_on_fault($sformatf("setup.hex write %0d: address 0x%08h outside the AHB space", k, setup_memory[2*k]));
      id = write_word(setup_memory[2*k][15:0], setup_memory[2*k+1]);
    end
    ahb_sync();
    wait_clk(40);
  endtask

  task automatic check_final();
    int id;
    wait_clk(40);
    for (int k = 0; k < final_count; k++) begin
      if (final_memory[2*k][31:16] != 16'h0)
        stop_on_fault($sformatf("final.hex read %0d: address 0x%08h outside the AHB space", k, final_memory[2*k]));
      id = read_word(final_memory[2*k][15:0], final_memory[2*k+1]);
    end
    ahb_sync();
  endtask

  task automatic check_lane_status(int blocks);
    int id;
    for (int l = 0; l < LANES; l++) id = read_word(lane_address(l, LANE_STATUS), lane_status_value(blocks));
    ahb_sync();
  endtask

  task automatic check_correlator();
    logic [31:0] value;
    int id;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(CORR_STATUS, value);
      if (value[0]) break;
      if (poll == 399) fail("CORR_STATUS.done never set");
      wait_clk(20);
    end
    for (int k = 0; k < corr_count; k++) id = read_word(CORR_COUNT + 16'(4 * k), corr_memory[k]);
    ahb_sync();
  endtask

  // Reads SEC_DELAY, SEC_GAIN and SEC_DECAY of every section in turn while
  // the traffic runs, and checks each against its limits.
  logic poll_stop = 1'b0;
  logic poll_running = 1'b0;
  int written_delay [LANES][NUM_SECTIONS];
  int decay_low [LANES];
  int decay_high [LANES];
  int polls_done = 0;

  task automatic read_bounds();
    logic [31:0] value;
    logic [31:0] low;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < NUM_SECTIONS; s++) begin
        ahb_read(section_address(l, s, SEC_DELAY_WRITTEN), value);
        written_delay[l][s] = int'(value);
      end
      ahb_read(lane_address(l, DECAY_MIN), low);
      ahb_read(lane_address(l, DECAY_MAX), value);
      decay_high[l] = int'(value);
      decay_low[l] = int'(low) < int'(value) ? int'(low) : int'(value);
    end
  endtask

  task automatic poll_parameters();
    logic [31:0] value;
    int low;
    int high;
    int gain;
    poll_running = 1'b1;
    while (!poll_stop) begin
      for (int l = 0; l < LANES && !poll_stop; l++) begin
        for (int s = 0; s < NUM_SECTIONS && !poll_stop; s++) begin
          ahb_read(section_address(l, s, SEC_DELAY), value);
          low = written_delay[l][s] - TRACK_RANGE;
          high = written_delay[l][s] + TRACK_RANGE;
          if (low < DELAY_MIN) low = DELAY_MIN;
          if (high > DELAY_MAX) high = DELAY_MAX;
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("lane %0d section %0d: tracked delay %0d outside %0d to %0d (D_w %0d)",
                           l, s, value, low, high, written_delay[l][s]));
          ahb_read(section_address(l, s, SEC_GAIN), value);
          gain = int'($signed(value));
          if (gain < -GAIN_LIMIT || gain > GAIN_LIMIT || !value[0] || gain != int'($signed(value[9:0])))
            fail($sformatf("lane %0d section %0d: gain 0x%08h not an odd value within +-511", l, s, value));
          ahb_read(section_address(l, s, SEC_DECAY), value);
          if (int'(value) < decay_low[l] || int'(value) > decay_high[l])
            fail($sformatf("lane %0d section %0d: decay %0d outside %0d to %0d", l, s, value, decay_low[l], decay_high[l]));
          polls_done++;
        end
      end
    end
    poll_running = 1'b0;
  endtask

  // SAME DELAY WRITTEN AGAIN
  // With adaptation off, a section at 468 UI takes its correction from the
  // newest window word alone. Writing its delay again only anchors the stream
  // afresh and leaves the two previous words unwritten, so no output may
  // change. The reads in the three clk cycles after each write still use the
  // previous delay and anchor, and traffic without gaps places a block on
  // each of them.
  int rewrite_lane [$];
  int rewrite_section [$];
  logic rewrite_stop = 1'b0;
  logic rewrite_running = 1'b0;
  int rewrites_done = 0;

  task automatic find_rewrite_targets();
    logic [31:0] control;
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      ahb_read(lane_address(l, LANE_CTRL), control);
      if (control[8]) continue;
      for (int s = 0; s < NUM_SECTIONS; s++) begin
        ahb_read(section_address(l, s, SEC_DELAY_WRITTEN), value);
        if (value != 32'(DELAY_MIN)) continue;
        ahb_read(section_address(l, s, SEC_CTRL), value);
        if (!value[0]) continue;
        rewrite_lane.push_back(l);
        rewrite_section.push_back(s);
      end
    end
  endtask

  task automatic rewrite_delays();
    int id;
    rewrite_running = 1'b1;
    while (!drive_enable && !rewrite_stop) @(posedge hclk);
    while (!rewrite_stop) begin
      for (int k = 0; k < rewrite_lane.size() && !rewrite_stop; k++) begin
        id = write_word(section_address(rewrite_lane[k], rewrite_section[k], SEC_DELAY), 32'(DELAY_MIN));
        ahb_wait(id);
        if (traffic_running()) rewrites_done++;
      end
    end
    rewrite_running = 1'b0;
  endtask

  task automatic finish_case(int blocks);
    check_final();
    if (corr_count > 0) check_correlator();
    check_lane_status(blocks);
  endtask

  // RUN: WORKLOAD AND GAPS
  task automatic run_workload(bit gaps);
    int symbols_per_cycle;
    start_up();
    apply_setup();
    measure_enable = 1'b1;
    start_traffic(SOURCE_CASE, 1, 0, case_blocks, gaps ? 30 : 0, '1);
    wait_traffic();
    measure_enable = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (received[l] != case_blocks) fail($sformatf("lane %0d: %0d blocks out, %0d sent", l, received[l], case_blocks));
    finish_case(case_blocks);
    if (measure_first < 0) begin
      fail("no output block seen");
    end else begin
      symbols_per_cycle = int'(measure_symbols / (measure_last - measure_first + 1));
      $display("INFO %0d symbols in %0d cycles", measure_symbols, measure_last - measure_first + 1);
      if (!gaps) $display("FIGURE symbols_per_cycle %0d", symbols_per_cycle);
    end
  endtask

  // RUN: VECTOR CASES
  // adapt, correlator, correlator_change, history, saturation and scan. A
  // case with a resume block gets a clean core reset between its two
  // segments, with fill counter checks at pauses, which idle cycles cannot
  // disturb.
  task automatic send_with_pause(int segment, int first, int last, int pause);
    if (pause > 0 && first + pause < last) begin
      start_traffic(SOURCE_CASE, segment, first, first + pause, 0, '1);
      wait_traffic();
      check_lane_status(pause);
      start_traffic(SOURCE_CASE, segment, first + pause, last, 0, '1);
    end else begin
      start_traffic(SOURCE_CASE, segment, first, last, 0, '1);
    end
    wait_traffic();
  endtask

  task automatic run_change_case();
    int pause_block;
    int change_writes;
    int id;
    // meta word 5: block before which the traffic pauses for the change,
    // then (address, data) pairs from word 6 on.
    if (meta_words < 8) stop_on_fault("correlator_change: meta.hex lacks the change (words 5 and up)");
    pause_block = int'(meta_memory[5]);
    change_writes = (meta_words - 6) / 2;
    start_traffic(SOURCE_CASE, 1, 0, pause_block, 0, '1);
    wait_traffic();
    for (int k = 0; k < change_writes; k++) id = write_word(meta_memory[6 + 2*k][15:0], meta_memory[7 + 2*k]);
    ahb_sync();
    wait_clk(40);
    start_traffic(SOURCE_CASE, 1, pause_block, case_blocks, 0, '1);
    wait_traffic();
  endtask

  // In the test-mode run the design sees scan_clk alone, so a few transfers
  // to every kind of target come first.
  task automatic scan_bus_checks();
    int id;
    id = write_word(SCRATCH, 32'h0BAD_F00D);
    id = read_word(ID, ID_VALUE);
    id = read_word(SCRATCH, 32'h0BAD_F00D);
    id = write_word(lane_address(LANES - 1, DECAY_MIN), 32'h123);
    id = read_word(SCRATCH, 32'h0BAD_F00D);
    id = read_word(lane_address(LANES - 1, DECAY_MIN), 32'h123);
    id = read_word(CORR_DELAY, 32'(DELAY_MIN));
    id = write_word(lane_address(LANES - 1, DECAY_MIN), 32'h0);
    id = read_masked(STATUS, 32'h1, 32'h1);
    id = write_word(SCRATCH, 32'h0);
    ahb_sync();
  endtask

  task automatic run_vector_case();
    int blocks_after;
    start_up();
    if (scan_run) scan_bus_checks();
    apply_setup();
    if (test_name == "adapt") begin
      read_bounds();
      poll_stop = 1'b0;
      fork
        poll_parameters();
      join_none
    end
    if (test_name == "correlator") begin
      find_rewrite_targets();
      if (rewrite_lane.size() == 0) fail("no enabled section at 468 UI with adaptation off to write again");
      rewrite_stop = 1'b0;
      fork
        rewrite_delays();
      join_none
    end
    if (test_name == "correlator_change") begin
      run_change_case();
      blocks_after = case_blocks;
    end else if (case_resume == 0) begin
      send_with_pause(1, 0, case_blocks, test_name == "history" ? 10 : 0);
      blocks_after = case_blocks;
    end else begin
      send_with_pause(1, 0, case_resume, 10);
      core_reset_pulse(minimum_reset());
      first_core_access(lane_address(LANES - 1, LANE_STATUS), 32'h0);
      check_lane_status(0);
      apply_setup();
      send_with_pause(2, case_resume, case_blocks, 20);
      blocks_after = case_blocks - case_resume;
    end
    if (test_name == "adapt") begin
      poll_stop = 1'b1;
      while (poll_running) @(posedge hclk);
      $display("INFO %0d parameter polls during traffic", polls_done);
      if (polls_done == 0) fail("no parameter poll completed during the traffic");
    end
    if (test_name == "correlator") begin
      rewrite_stop = 1'b1;
      while (rewrite_running) @(posedge hclk);
      $display("INFO %0d delay writes of %0d sections at 468 UI during the traffic", rewrites_done, rewrite_lane.size());
      if (rewrites_done < 2 * rewrite_lane.size()) fail("fewer than two delay writes of each section during the traffic");
    end
    finish_case(blocks_after);
    if (scan_run) check_release(30);
  endtask

  // RUN: RESET_CORE
  task automatic check_status_low(longint from_edge, longint to_edge, int ids [], int count);
    int i;
    for (int k = 0; k < count; k++) begin
      i = ids[k] % RING;
      if (result_accept_edge[i] >= from_edge && result_accept_edge[i] <= to_edge && !result_error[i] && result_data[i][0])
        fail($sformatf("STATUS[0] still 1 in a read accepted %0d hclk edges after rst_n fell",
                       result_accept_edge[i] - fall_hclk));
    end
  endtask

  task automatic check_reset_values(int lane);
    int id;
    id = read_word(lane_address(lane, LANE_CTRL), 32'h7);
    id = read_word(lane_address(lane, LANE_STATUS), 32'h0);
    id = read_word(lane_address(lane, DECAY_MIN), 32'h0);
    id = read_word(lane_address(lane, DECAY_MAX), 32'(DECAY_BOUND));
    for (int s = 0; s < NUM_SECTIONS; s++) begin
      id = read_word(section_address(lane, s, SEC_CTRL), 32'h100);
      id = read_word(section_address(lane, s, SEC_DELAY), 32'(DELAY_MIN + 520 * s));
      id = read_word(section_address(lane, s, SEC_DELAY_WRITTEN), 32'(DELAY_MIN + 520 * s));
      id = read_word(section_address(lane, s, SEC_DECAY), 32'h0);
      id = read_word(section_address(lane, s, SEC_GAIN), 32'h1);
      id = read_word(section_address(lane, s, SEC_STATUS), 32'h0);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] reference;
    int waiting_id;
    int status_ids [];
    int id;
    realtime accepted;
    longint rise_hclk;
    logic [31:0] scratch_value;
    start_up();
    apply_setup();
    ahb_read(section_address(LANES - 1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN), reference);
    start_traffic(SOURCE_CASE, 1, 0, case_blocks, 0, '1);
    wait_lane_block(case_resume > 48 ? case_resume - 48 : 1);
    // a lane 7 read is waiting in the bridge when rst_n falls
    waiting_id = push(NONSEQ, 1'b1, section_address(LANES - 1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN), 1'b0, WORD,
                      '0, EXPECT_DATA_OR_ERROR, reference, '1);
    wait_accept(waiting_id, accepted);
    #((2 + random_below(TEST_RANDOM, 8)) * clk_period + random_below(TEST_RANDOM, 977) / 1000.0);
    if (!traffic_running()) fail("bench: the traffic ended before the core reset");
    core_reset_fall();
    status_ids = new[6];
    for (int k = 0; k < 6; k++) status_ids[k] = read_okay(STATUS);
    scratch_value = next_random(TEST_RANDOM);
    id = write_word(SCRATCH, scratch_value);
    id = read_word(SCRATCH, scratch_value);
    wait_until_reset_length();
    rise_hclk = hclk_cycle;
    core_reset_rise();
    drive_enable = 1'b0;
    ahb_sync();
    check_status_low(fall_hclk + 4, rise_hclk, status_ids, 6);
    first_core_access(lane_address(LANES - 1, LANE_STATUS), 32'h0);
    check_lane_status(0);
    check_reset_values(2);
    id = read_word(CORR_CTRL, 32'h800);
    id = read_word(CORR_STATUS, 32'h0);
    id = read_word(SCRATCH, scratch_value);
    id = write_word(SCRATCH, 32'h0);
    ahb_sync();
    apply_setup();
    start_traffic(SOURCE_CASE, 2, case_resume, case_blocks, 0, '1);
    wait_traffic();
    finish_case(case_blocks - case_resume);
    check_history_cleared();
  endtask

  // After a core reset every window word is unwritten, and no tail starts
  // earlier than 468 UI, 9 blocks after its decision, so blocks 0 to 8 after
  // the reset never count in the adaptation. Before the reset all lanes run
  // blocks at +96 with every section disabled, so the whole history holds +3
  // decisions. After it every section adapts its gain alone, at its reset
  // gain and decay, on blocks whose errors are all +3 up to block 8 and
  // balanced within each group from block 9 on. The first period then ends
  // with a gain count of zero and no step, while a block counted with stale
  // taps, every group value positive, adds 52 and steps the gain to 3. At
  // gain 1 the correction stays zero, so every output equals its input.
  // The reset comes with no block in flight, so only the reset term of the
  // clock gate enables lets it reach the streams (finding L5). In mid-traffic
  // its first edge is also an advance.
  task automatic check_history_cleared();
    int id;
    core_reset_pulse(minimum_reset());
    wait_core_ready();
    start_traffic(SOURCE_LEVEL, 4, 0, HISTORY_DEPTH + 4 + random_below(TEST_RANDOM, 16), 0, '1);
    wait_traffic();
    #(random_below(TEST_RANDOM, 977) / 1000.0);
    core_reset_pulse(minimum_reset());
    wait_core_ready();
    for (int l = 0; l < LANES; l++) begin
      id = write_word(lane_address(l, LANE_CTRL), 32'h107);
      for (int s = 0; s < NUM_SECTIONS; s++) id = write_word(section_address(l, s, SEC_CTRL), 32'h10D);
    end
    ahb_sync();
    start_traffic(SOURCE_BALANCED, 5, 0, FIRST_STEP_BLOCKS, 0, '1);
    wait_traffic();
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < NUM_SECTIONS; s++) id = read_word(section_address(l, s, SEC_GAIN), 32'h1);
    check_lane_status(FIRST_STEP_BLOCKS);
  endtask

  // RUN: RESET_AHB
  // hresetn alone for its minimum 2 cycles, started in every hclk cycle of a
  // lane 7 read and of a lane 7 write while traffic runs. The first transfer
  // after each release goes out in the first hclk cycle after hresetn rises.
  task automatic arm_bus_reset(int offset, int length);
    arm_id = command_count;
    arm_offset = offset;
    hreset_length = length;
  endtask

  task automatic after_bus_reset(int variant, logic [15:0] core_address, logic [31:0] core_value, int iteration);
    int id;
    logic [31:0] pattern;
    pattern = 32'h5A00_0000 | 32'(iteration);
    case (variant)
      0: begin
        id = read_word(SCRATCH, 32'h0);
        id = read_word(core_address, core_value);
      end
      1: begin
        id = write_word(SCRATCH, pattern);
        id = read_word(SCRATCH, pattern);
        id = read_word(core_address, core_value);
      end
      default: begin
        id = read_word(core_address, core_value);
        // the core half discards responses for 32 clk cycles first
        command_min_waits[id % RING] = 7;
        id = read_word(SCRATCH, 32'h0);
      end
    endcase
  endtask

  task automatic check_first_cycle(int id);
    if (result_accept_edge[id % RING] != hreset_release_edge + 1)
      fail($sformatf("bench: command %0d accepted %0d edges after hresetn rose, not in the first cycle",
                     id, result_accept_edge[id % RING] - hreset_release_edge));
  endtask

  task automatic run_reset_ahb();
    logic [15:0] far_address;
    logic [15:0] near_address;
    logic [31:0] far_value;
    logic [31:0] near_value;
    int id;
    int read_waits;
    int write_waits;
    int iteration;
    start_up();
    apply_setup();
    far_address = section_address(LANES - 1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN);
    near_address = lane_address(0, LANE_CTRL);
    ahb_read(far_address, far_value);
    ahb_read(near_address, near_value);
    if (far_value == near_value || near_value == 0) fail("bench: reference registers do not differ");
    id = read_word(far_address, far_value);
    ahb_wait(id);
    read_waits = result_waits[id % RING];
    id = write_word(lane_address(LANES - 1, LANE_STATUS), 32'h0000_5A5A);
    ahb_wait(id);
    write_waits = result_waits[id % RING];
    $display("INFO lane 7 read %0d wait states, write %0d", read_waits, write_waits);
    // sparse traffic so that every pulse of the sweep meets it
    start_traffic(SOURCE_CASE, 1, 0, case_blocks, 88, '1);
    iteration = 0;
    for (int offset = 0; offset <= read_waits + 2; offset++) begin
      drive_in_reset = (offset % 4 == 3);
      arm_bus_reset(offset, 2);
      id = read_word(far_address, far_value);
      after_bus_reset(iteration % 3, near_address, near_value, iteration);
      ahb_sync();
      check_first_cycle(id + 1);
      drive_in_reset = 1'b0;
      iteration++;
    end
    for (int offset = 0; offset <= write_waits + 2; offset++) begin
      arm_bus_reset(offset, 2);
      id = write_word(lane_address(LANES - 1, LANE_STATUS), 32'h0000_5A5A);
      after_bus_reset(2, near_address, near_value, iteration);
      ahb_sync();
      check_first_cycle(id + 1);
      iteration++;
    end
    if (!traffic_running()) fail("bench: the traffic ended before the hresetn sweep did");
    hreset_length = 2;
    hreset_edge = hclk_cycle + 3;
    wait_hclk(8);
    id = read_word(SCRATCH, 32'h0);
    ahb_sync();
    wait_traffic();
    for (int l = 0; l < LANES; l++)
      if (received[l] != case_blocks) fail($sformatf("lane %0d: %0d blocks out, %0d sent", l, received[l], case_blocks));
    finish_case(case_blocks);
    id = read_word(far_address, far_value);
    ahb_sync();
    wait_hclk(20);
    id = read_word(STATUS, 32'h1);
    ahb_sync();
  endtask

  // RUN: RESET_BOTH
  task automatic core_reset_sweep(bit write, int span);
    logic [15:0] address;
    logic [31:0] value;
    int id;
    realtime accepted;
    address = lane_address(0, DECAY_MIN);
    for (int offset = 0; offset <= span; offset++) begin
      value = 32'h200 + 32'(offset) + (write ? 32'h100 : 32'h0);
      if (write) begin
        id = push(NONSEQ, 1'b1, address, 1'b1, WORD, value, EXPECT_NONE, '0, '0);
      end else begin
        id = write_word(address, value);
        id = push(NONSEQ, 1'b1, address, 1'b0, WORD, '0, EXPECT_DATA_OR_ERROR, value, '1);
      end
      wait_accept(id, accepted);
      #(accepted + offset * clk_period + random_below(TEST_RANDOM, 900) / 1000.0 * clk_period - $realtime);
      core_reset_fall();
      wait_until_reset_length();
      core_reset_rise();
      ahb_wait(id);
      first_core_access(address, 32'h0);
    end
  endtask

  task automatic run_reset_both();
    logic [31:0] reference;
    int id;
    int read_waits;
    int span;
    realtime accepted;
    start_up();
    apply_setup();
    ahb_read(section_address(LANES - 1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN), reference);
    start_traffic(SOURCE_CASE, 1, 0, case_blocks, 0, '1);
    wait_lane_block(case_resume > 40 ? case_resume - 40 + random_below(TEST_RANDOM, 16) : 1);
    // both resets together at their common minimum of 20 ns, from a random
    // point of a lane 7 read
    id = push(NONSEQ, 1'b1, section_address(LANES - 1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN), 1'b0, WORD,
              '0, EXPECT_DATA_OR_ERROR, reference, '1);
    wait_accept(id, accepted);
    #(random_below(TEST_RANDOM, 20000) / 1000.0);
    if (!traffic_running()) fail("bench: the traffic ended before the resets");
    core_reset_fall();
    hreset_length = 5;
    hreset_edge = hclk_cycle + 1;
    // held until the first hclk cycle after hresetn rises
    id = write_word(SCRATCH, 32'h1234_5678);
    id = read_word(SCRATCH, 32'h1234_5678);
    id = write_word(SCRATCH, 32'h0);
    wait_until_reset_length();
    core_reset_rise();
    drive_enable = 1'b0;
    ahb_sync();
    check_first_cycle(id - 2);
    first_core_access(lane_address(LANES - 1, LANE_STATUS), 32'h0);
    check_lane_status(0);
    // core reset alone in every clk cycle of a lane 0 read and write
    id = write_word(lane_address(0, DECAY_MIN), 32'h111);
    id = read_word(lane_address(0, DECAY_MIN), 32'h111);
    ahb_wait(id);
    read_waits = result_waits[id % RING];
    span = int'((read_waits + 2) * HCLK_PERIOD / clk_period) + 2;
    $display("INFO lane 0 read %0d wait states, sweeping %0d clk cycles", read_waits, span + 1);
    core_reset_sweep(1'b0, span);
    core_reset_sweep(1'b1, span);
    check_reset_values(0);
    ahb_sync();
    apply_setup();
    start_traffic(SOURCE_CASE, 2, case_resume, case_blocks, 0, '1);
    wait_traffic();
    finish_case(case_blocks - case_resume);
  endtask

  // RUN: REGISTERS
  task automatic check_write(logic [15:0] address, logic [31:0] data, logic [31:0] want);
    int id;
    id = write_word(address, data);
    id = read_word(address, want);
  endtask

  task automatic registers_reset_values();
    int id;
    id = read_word(ID, ID_VALUE);
    id = read_word(CONFIG, {24'h0, 4'(NUM_SECTIONS), 4'(LANES)});
    id = read_word(SCRATCH, 32'h0);
    id = read_word(STATUS, 32'h1);
    id = read_word(CORR_CTRL, 32'h800);
    id = read_word(CORR_DELAY, 32'(DELAY_MIN));
    id = read_word(CORR_STATUS, 32'h0);
    id = read_word(CORR_COUNT + 16'h000, 32'h0);
    id = read_word(CORR_COUNT + 16'h004, 32'h0);
    id = read_word(CORR_COUNT + 16'h07C, 32'h0);
    id = read_word(CORR_COUNT + 16'h0FC, 32'h0);
    check_reset_values(0);
    check_reset_values(LANES - 1);
    for (int l = 1; l < LANES - 1; l++) begin
      id = read_word(lane_address(l, LANE_CTRL), 32'h7);
      id = read_word(lane_address(l, LANE_STATUS), 32'h0);
      id = read_word(section_address(l, l % NUM_SECTIONS, SEC_DELAY), 32'(DELAY_MIN + 520 * (l % NUM_SECTIONS)));
      id = read_word(section_address(l, l % NUM_SECTIONS, SEC_GAIN), 32'h1);
    end
    ahb_sync();
  endtask

  task automatic registers_protocol();
    int id;
    // back-to-back transfers, top and core side mixed, an ERROR in the middle
    id = write_word(SCRATCH, 32'h1234_5678);
    id = read_word(SCRATCH, 32'h1234_5678);
    id = read_word(ID, ID_VALUE);
    id = write_word(lane_address(5, DECAY_MIN), 32'h055);
    id = read_word(lane_address(5, DECAY_MIN), 32'h055);
    id = read_word(SCRATCH, 32'h1234_5678);
    id = write_word(CORR_DELAY, 32'd1000);
    id = read_word(CORR_DELAY, 32'd1000);
    id = access_error(16'h0010, 1'b0, WORD);
    id = read_word(ID, ID_VALUE);
    id = access_error(16'h0014, 1'b1, WORD);
    id = write_word(SCRATCH, 32'hCAFE_F00D);
    id = access_error(lane_address(2, 'h10), 1'b0, WORD);
    id = read_word(SCRATCH, 32'hCAFE_F00D);
    ahb_sync();
    // IDLE and BUSY get a zero-wait OKAY whatever their address and size
    id = push(IDLE, 1'b1, 16'hFFFF, 1'b0, 3'd0, '0, EXPECT_OKAY, '0, '0);
    id = push(IDLE, 1'b1, 16'h0009, 1'b1, 3'd1, '0, EXPECT_OKAY, '0, '0);
    id = push(NONSEQ, 1'b1, section_address(2, 0, SEC_CTRL), 1'b0, WORD, '0, EXPECT_DATA, 32'h100, '1);
    command_burst[id % RING] = 3'b001;
    id = push(BUSY, 1'b1, section_address(2, 0, SEC_DELAY), 1'b0, WORD, '0, EXPECT_OKAY, '0, '0);
    id = push(SEQ, 1'b1, section_address(2, 0, SEC_DELAY), 1'b0, WORD, '0, EXPECT_DATA, 32'(DELAY_MIN), '1);
    id = push(SEQ, 1'b1, section_address(2, 0, SEC_DELAY_WRITTEN), 1'b0, WORD, '0, EXPECT_DATA, 32'(DELAY_MIN), '1);
    id = push(BUSY, 1'b1, section_address(2, 0, SEC_DECAY), 1'b0, WORD, '0, EXPECT_OKAY, '0, '0);
    id = push(BUSY, 1'b1, section_address(2, 0, SEC_DECAY), 1'b0, WORD, '0, EXPECT_OKAY, '0, '0);
    id = push(SEQ, 1'b1, section_address(2, 0, SEC_DECAY), 1'b0, WORD, '0, EXPECT_DATA, 32'h0, '1);
    id = push(NONSEQ, 1'b1, ID, 1'b0, WORD, '0, EXPECT_DATA, ID_VALUE, '1);
    command_burst[id % RING] = 3'b011;
    id = push(SEQ, 1'b1, CONFIG, 1'b0, WORD, '0, EXPECT_DATA, {24'h0, 4'(NUM_SECTIONS), 4'(LANES)}, '1);
    id = push(SEQ, 1'b1, SCRATCH, 1'b1, WORD, 32'h0F0F_0F0F, EXPECT_OKAY, '0, '0);
    id = push(SEQ, 1'b1, STATUS, 1'b0, WORD, '0, EXPECT_DATA, 32'h1, 32'hFFFF_FFFD);
    id = push(SEQ, 1'b1, SCRATCH, 1'b0, WORD, '0, EXPECT_DATA, 32'h0F0F_0F0F, '1);
    id = push(SEQ, 1'b1, SCRATCH, 1'b0, 3'd0, '0, EXPECT_ERROR, '0, '0);
    ahb_sync();
    // address phases held by another slave's wait states must not be taken early
    id = dummy_access(SCRATCH, 1'b1, 32'hDEAD_0001, 3);
    id = write_word(SCRATCH, 32'h600D_F00D);
    id = read_word(SCRATCH, 32'h600D_F00D);
    id = dummy_access(16'h0100, 1'b0, '0, 2);
    id = write_word(lane_address(6, DECAY_MIN), 32'h066);
    id = dummy_access(SCRATCH, 1'b1, 32'hDEAD_0002, 4);
    id = read_word(lane_address(6, DECAY_MIN), 32'h066);
    id = dummy_access(SCRATCH, 1'b1, 32'hDEAD_0003, 0);
    id = read_word(SCRATCH, 32'h600D_F00D);
    ahb_sync();
  endtask

  task automatic registers_errors();
    int id;
    int beyond;
    beyond = 32 + 32 * NUM_SECTIONS;
    id = access_error(16'h0010, 1'b0, WORD);
    id = access_error(16'h00FC, 1'b1, WORD);
    id = access_error(16'h010C, 1'b0, WORD);
    id = access_error(16'h01FC, 1'b1, WORD);
    id = access_error(16'h0300, 1'b0, WORD);
    id = access_error(16'h0FFC, 1'b1, WORD);
    id = access_error(16'h1800, 1'b0, WORD);
    id = access_error(16'h2000, 1'b1, WORD);
    id = access_error(16'h8000, 1'b0, WORD);
    id = access_error(16'hFFFC, 1'b1, WORD);
    id = access_error(lane_address(0, 'h10), 1'b0, WORD);
    id = access_error(lane_address(3, 'h1C), 1'b1, WORD);
    id = access_error(lane_address(4, 'h38), 1'b0, WORD);
    id = access_error(lane_address(5, 'h3C), 1'b1, WORD);
    id = access_error(lane_address(6, beyond), 1'b0, WORD);
    id = access_error(lane_address(7, 'hFC), 1'b1, WORD);
    id = access_error(lane_address(1, 32 + 32 * (NUM_SECTIONS - 1) + 'h18), 1'b0, WORD);
    // unaligned and not word sized
    id = access_error(16'h0009, 1'b0, WORD);
    id = access_error(16'h000A, 1'b1, WORD);
    id = access_error(16'h0102, 1'b0, WORD);
    id = access_error(lane_address(2, DECAY_MIN + 1), 1'b1, WORD);
    id = access_error(SCRATCH, 1'b1, 3'd0);
    id = access_error(SCRATCH, 1'b1, 3'd1);
    id = access_error(SCRATCH, 1'b0, 3'd3);
    id = access_error(lane_address(2, DECAY_MIN), 1'b1, 3'd1);
    id = access_error(CORR_DELAY, 1'b1, 3'd0);
    ahb_sync();
    // an ERROR transfer has no effect
    id = write_word(SCRATCH, 32'h7777_1111);
    id = write_word(lane_address(2, DECAY_MIN), 32'h0222);
    id = push(NONSEQ, 1'b1, SCRATCH, 1'b1, 3'd0, 32'hFFFF_FFFF, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, SCRATCH + 16'h1, 1'b1, WORD, 32'hFFFF_FFFF, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, lane_address(2, DECAY_MIN), 1'b1, 3'd1, 32'h0000_0FFF, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, CORR_DELAY, 1'b1, 3'd2 + 3'd1, 32'd2000, EXPECT_ERROR, '0, '0);
    id = read_word(SCRATCH, 32'h7777_1111);
    id = read_word(lane_address(2, DECAY_MIN), 32'h0222);
    id = read_word(CORR_DELAY, 32'd1000);
    // a transfer addressed to another slave leaves the dut alone
    id = dummy_access(SCRATCH, 1'b1, 32'hDEAD_BEEF, 1);
    id = read_word(SCRATCH, 32'h7777_1111);
    ahb_sync();
  endtask

  // Fields of SEC_CTRL number k: freeze bits, gain step 1 to 7 and decay
  // step 0 to 7 all change from one section to the next, and the two passes
  // give each field of each section two different values.
  function automatic logic [31:0] section_control(int pass, int k);
    int index;
    index = k + 5 * pass;
    return {17'h0, 3'(7 - index % 8), 1'b0, 3'(1 + (index + pass) % 7), 4'h0, 3'(index % 8), 1'(pass)};
  endfunction

  task automatic registers_fields();
    int id;
    // read-only registers ignore writes and answer OKAY
    check_write(ID, 32'h0, ID_VALUE);
    check_write(CONFIG, 32'hFFFF_FFFF, {24'h0, 4'(NUM_SECTIONS), 4'(LANES)});
    id = write_word(STATUS, 32'hFFFF_FFFF);
    id = read_masked(STATUS, 32'h1, 32'hFFFF_FFFD);
    check_write(CORR_STATUS, 32'hFFFF_FFFF, 32'h0);
    check_write(CORR_COUNT + 16'h01C, 32'h1234, 32'h0);
    check_write(lane_address(1, LANE_STATUS), 32'hFFFF_FFFF, 32'h0);
    check_write(section_address(1, 0, SEC_DELAY_WRITTEN), 32'd1234, 32'(DELAY_MIN));
    check_write(section_address(1, 0, SEC_STATUS), 32'h1, 32'h0);
    // SCRATCH holds every bit
    check_write(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_write(SCRATCH, 32'h0000_0000, 32'h0000_0000);
    check_write(SCRATCH, 32'hA5A5_5A5A, 32'hA5A5_5A5A);
    // field clipping and reserved bits
    check_write(lane_address(1, LANE_CTRL), 32'hFFFF_FFFF, 32'h10F);
    check_write(lane_address(1, LANE_CTRL), 32'h0000_0000, 32'h007);
    check_write(lane_address(1, LANE_CTRL), 32'h0000_010A, 32'h10A);
    check_write(lane_address(1, LANE_CTRL), 32'h0000_0006, 32'h007);
    check_write(lane_address(1, LANE_CTRL), 32'h0000_0010, 32'h007);
    check_write(lane_address(1, LANE_CTRL), 32'h0000_0007, 32'h007);
    check_write(section_address(1, 1, SEC_CTRL), 32'hFFFF_FFFE, 32'h770E);
    check_write(section_address(1, 1, SEC_CTRL), 32'h0000_0000, 32'h0100);
    check_write(section_address(1, 1, SEC_CTRL), 32'h0000_3500, 32'h3500);
    check_write(section_address(1, 1, SEC_CTRL), 32'h0000_7000, 32'h7100);
    check_write(section_address(1, 1, SEC_CTRL), 32'h0000_0100, 32'h0100);
    check_write(lane_address(1, DECAY_MIN), 32'hFFFF_FFFF, 32'hFFF);
    check_write(lane_address(1, DECAY_MIN), 32'h0000_0000, 32'h000);
    check_write(lane_address(1, DECAY_MAX), 32'hFFFF_FFFF, 32'(DECAY_BOUND));
    check_write(lane_address(1, DECAY_MAX), 32'd2000, 32'd2000);
    check_write(lane_address(1, DECAY_MAX), 32'd4065, 32'(DECAY_BOUND));
    check_write(lane_address(1, DECAY_MAX), 32'd4064, 32'(DECAY_BOUND));
    check_write(CORR_CTRL, 32'hFFFF_FFFF, 32'h0001_0B37);
    check_write(CORR_CTRL, 32'h0000_0000, 32'h0000_0400);
    check_write(CORR_CTRL, 32'h0000_0C00, 32'h0000_0B00);
    check_write(CORR_CTRL, 32'h0000_0300, 32'h0000_0400);
    check_write(CORR_CTRL, 32'h0000_0515, 32'h0000_0515);
    check_write(CORR_CTRL, 32'h0000_0800, 32'h0000_0800);
    check_write(CORR_DELAY, 32'd3200, 32'd3137);
    check_write(CORR_DELAY, 32'd3137, 32'd3137);
    check_write(CORR_DELAY, 32'd100, 32'd468);
    check_write(CORR_DELAY, 32'd0, 32'd468);
    check_write(CORR_DELAY, 32'd469, 32'd469);
    check_write(CORR_DELAY, 32'h0001_03E8, 32'd1000);
    check_write(CORR_DELAY, 32'd468, 32'd468);
    ahb_sync();
    // every lane over the chains, each with its own values
    for (int l = 0; l < LANES; l++) begin
      id = write_word(lane_address(l, DECAY_MIN), 32'h300 + 32'(17 * l));
      id = write_word(section_address(l, l % NUM_SECTIONS, SEC_GAIN), 32'(21 + 40 * l));
      id = write_word(section_address(l, (l + 1) % NUM_SECTIONS, SEC_DELAY), 32'(500 + 37 * l));
    end
    // SEC_CTRL of every section, written twice with distinct fields
    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 0; l < LANES; l++)
        for (int s = 0; s < NUM_SECTIONS; s++)
          id = write_word(section_address(l, s, SEC_CTRL), section_control(pass, l * NUM_SECTIONS + s));
      for (int l = LANES - 1; l >= 0; l--)
        for (int s = NUM_SECTIONS - 1; s >= 0; s--)
          id = read_word(section_address(l, s, SEC_CTRL), section_control(pass, l * NUM_SECTIONS + s));
    end
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < NUM_SECTIONS; s++)
        check_write(section_address(l, s, SEC_CTRL), 32'h0, 32'h100);
    for (int l = LANES - 1; l >= 0; l--) begin
      id = read_word(lane_address(l, DECAY_MIN), 32'h300 + 32'(17 * l));
      id = read_word(section_address(l, l % NUM_SECTIONS, SEC_GAIN), 32'(21 + 40 * l));
      id = read_word(section_address(l, (l + 1) % NUM_SECTIONS, SEC_DELAY), 32'(500 + 37 * l));
      id = read_word(section_address(l, (l + 1) % NUM_SECTIONS, SEC_DELAY_WRITTEN), 32'(500 + 37 * l));
    end
    ahb_sync();
  endtask

  task automatic registers_limiter();
    logic [15:0] gain;
    logic [15:0] delay;
    logic [15:0] written;
    logic [15:0] decay;
    int id;
    gain = section_address(1, 0, SEC_GAIN);
    check_write(gain, 32'd0, 32'd1);
    check_write(gain, 32'd2, 32'd3);
    check_write(gain, 32'd100, 32'd101);
    check_write(gain, 32'd511, 32'd511);
    check_write(gain, 32'd512, 32'd511);
    check_write(gain, 32'h0000_0400, 32'd511);
    check_write(gain, 32'h7FFF_FFFF, 32'd511);
    check_write(gain, 32'h8000_0000, 32'hFFFF_FE01);
    check_write(gain, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
    check_write(gain, 32'hFFFF_FE00, 32'hFFFF_FE01);
    check_write(gain, 32'hFFFF_FC00, 32'hFFFF_FE01);
    check_write(gain, 32'hFFFF_FF9C, 32'hFFFF_FF9D);
    check_write(gain, 32'hFFFF_FE01, 32'hFFFF_FE01);
    delay = section_address(1, NUM_SECTIONS - 1, SEC_DELAY);
    written = section_address(1, NUM_SECTIONS - 1, SEC_DELAY_WRITTEN);
    for (int k = 0; k < 12; k++) begin
      int value;
      int want;
      case (k)
        0: value = 0;
        1: value = 416;
        2: value = 467;
        3: value = 468;
        4: value = 469;
        5: value = 1014;
        6: value = 3199;
        7: value = 3200;
        8: value = 3201;
        9: value = 4000;
        10: value = 4095;
        default: value = 'h8000_03E8;
      endcase
      want = (value & 'hFFF) < DELAY_MIN ? DELAY_MIN : (value & 'hFFF) > DELAY_MAX ? DELAY_MAX : (value & 'hFFF);
      id = write_word(delay, 32'(value));
      id = read_word(delay, 32'(want));
      id = read_word(written, 32'(want));
    end
    decay = section_address(1, NUM_SECTIONS - 1, SEC_DECAY);
    id = write_word(lane_address(1, DECAY_MIN), 32'd0);
    id = write_word(lane_address(1, DECAY_MAX), 32'd4064);
    check_write(decay, 32'd4095, 32'd4064);
    check_write(decay, 32'd4064, 32'd4064);
    check_write(decay, 32'd4063, 32'd4063);
    check_write(decay, 32'd0, 32'd0);
    id = write_word(lane_address(1, DECAY_MAX), 32'd1000);
    check_write(decay, 32'd2000, 32'd1000);
    id = write_word(lane_address(1, DECAY_MIN), 32'd200);
    check_write(decay, 32'd50, 32'd200);
    check_write(decay, 32'd500, 32'd500);
    id = write_word(lane_address(1, DECAY_MIN), 32'd3000);
    id = read_word(lane_address(1, DECAY_MIN), 32'd3000);
    check_write(decay, 32'd0, 32'd1000);
    check_write(decay, 32'd4000, 32'd1000);
    ahb_sync();
  endtask

  task automatic registers_projection();
    int id;
    id = write_word(lane_address(4, DECAY_MIN), 32'd0);
    id = write_word(lane_address(4, DECAY_MAX), 32'd4064);
    id = write_word(section_address(4, 0, SEC_CTRL), 32'h0000_0104);
    for (int s = 0; s < NUM_SECTIONS; s++) check_write(section_address(4, s, SEC_DECAY), 32'(3000 + s), 32'(3000 + s));
    // a bound below the decays takes effect at the next valid block
    check_write(lane_address(4, DECAY_MAX), 32'd1000, 32'd1000);
    ahb_sync();
    send_self_blocks(4, 1);
    for (int s = 0; s < NUM_SECTIONS; s++) id = read_word(section_address(4, s, SEC_DECAY), 32'd1000);
    id = write_word(lane_address(4, DECAY_MIN), 32'd1500);
    ahb_sync();
    send_self_blocks(4, 1);
    for (int s = 0; s < NUM_SECTIONS; s++) id = read_word(section_address(4, s, SEC_DECAY), 32'd1000);
    id = write_word(lane_address(4, DECAY_MAX), 32'd4064);
    id = write_word(lane_address(4, DECAY_MIN), 32'd2000);
    ahb_sync();
    send_self_blocks(4, 1);
    for (int s = 0; s < NUM_SECTIONS; s++) id = read_word(section_address(4, s, SEC_DECAY), 32'd2000);
    id = read_word(lane_address(4, LANE_STATUS), lane_status_value(3));
    id = read_word(lane_address(3, LANE_STATUS), lane_status_value(0));
    id = read_word(section_address(5, 0, SEC_DECAY), 32'd0);
    ahb_sync();
    // a longer run of blocks fills the history to its 64 words
    send_self_blocks(4, 70);
    id = read_word(lane_address(4, LANE_STATUS), lane_status_value(73));
    // the last table restart was at block 3, so every powers unit is idle
    for (int s = 0; s < NUM_SECTIONS; s++) id = read_word(section_address(4, s, SEC_STATUS), 32'h0);
    ahb_sync();
  endtask

  task automatic registers_core_reset();
    int id;
    int status_ids [];
    logic [31:0] scratch_value;
    longint rise_hclk;
    #(random_below(TEST_RANDOM, 4000) / 1000.0);
    core_reset_fall();
    wait_hclk(4);
    status_ids = new[3];
    for (int k = 0; k < 3; k++) status_ids[k] = read_okay(STATUS);
    id = push(NONSEQ, 1'b1, lane_address(3, LANE_CTRL), 1'b0, WORD, '0, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, lane_address(3, DECAY_MIN), 1'b1, WORD, 32'h0AB, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, CORR_CTRL, 1'b0, WORD, '0, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, CORR_DELAY, 1'b1, WORD, 32'd2000, EXPECT_ERROR, '0, '0);
    id = push(NONSEQ, 1'b1, section_address(7, 0, SEC_GAIN), 1'b1, WORD, 32'd99, EXPECT_ERROR, '0, '0);
    scratch_value = next_random(TEST_RANDOM);
    id = write_word(SCRATCH, scratch_value);
    id = read_word(SCRATCH, scratch_value);
    id = read_word(ID, ID_VALUE);
    id = read_masked(STATUS, 32'h0, 32'h1);
    ahb_sync();
    if ($realtime - fall_time > 180.0) fail("bench: core reset checks took longer than the reset");
    #(fall_time + 200.0 - $realtime);
    rise_hclk = hclk_cycle;
    core_reset_rise();
    check_status_low(fall_hclk + 4, rise_hclk, status_ids, 3);
    first_core_access(lane_address(3, DECAY_MIN), 32'h0);
    id = read_word(CORR_DELAY, 32'(DELAY_MIN));
    id = read_word(section_address(7, 0, SEC_GAIN), 32'h1);
    id = read_word(SCRATCH, scratch_value);
    check_reset_values(4);
    ahb_sync();
  endtask

  task automatic run_registers();
    start_up();
    registers_reset_values();
    registers_protocol();
    registers_errors();
    registers_fields();
    registers_limiter();
    registers_projection();
    check_release(40);
    registers_core_reset();
    apply_setup();
    if (case_blocks > 0) begin
      start_traffic(SOURCE_CASE, 1, 0, case_blocks, 0, '1);
      wait_traffic();
    end
    finish_case(case_blocks);
  endtask

  // MAIN
  initial begin : main
    for (int l = 0; l < LANES; l++) begin
      drive_next[l] = 0;
      drive_end[l] = 0;
      idle_run[l] = 0;
      received[l] = 0;
      expect_data[l] = '0;
      expect_block[l] = 0;
      expect_segment[l] = 0;
      for (int s = 0; s < 4; s++) begin
        line_valid[l][s] = 1'b0;
        line_data[l][s] = '0;
        line_block[l][s] = 0;
        line_segment[l][s] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = (test_name == "gaps") ? "workload" : test_name;
    scan_run = (test_name == "scan");
    test_mode = scan_run;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9788;
    if (clk_period < 0.5 || clk_period > 20.0) stop_on_fault($sformatf("period_ns %f out of range", clk_period));
    random_state[TEST_RANDOM] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    random_state[LANE_RANDOM] = 64'h94D0_49BB_1331_11EB ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    random_state[BUS_RANDOM] = 64'hD6E8_FEB8_6659_FD93 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("INFO test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, core_period());
    clocks_started = 1'b1;
    load_case(case_name);
    case (test_name)
      "workload": run_workload(1'b0);
      "gaps": run_workload(1'b1);
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      "adapt", "correlator", "correlator_change", "history", "saturation", "scan": run_vector_case();
      default: stop_on_fault($sformatf("unknown test %s", test_name));
    endcase
    ahb_sync();
    wait_clk(10);
    finish_run();
  end

endmodule
