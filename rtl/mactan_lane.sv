// Lane partition: sample path, history streams, sections, correction and the chain stages.
module mactan_lane
  import mactan_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [BLOCK_WIDTH-1:0]    in_data,
  input  logic                      in_valid,
  output logic [BLOCK_WIDTH-1:0]    out_data,
  output logic                      out_valid,

  input  logic                      req_in_valid,
  input  logic                      req_in_write,
  input  logic [HOP_WIDTH-1:0]      req_in_hop,
  input  logic [OFFSET_WIDTH-1:0]   req_in_addr,
  input  logic [31:0]               req_in_wdata,
  input  logic [2:0]                req_in_feed_lane,
  input  logic [DELAY_WIDTH-1:0]    req_in_feed_delay,
  output logic                      req_out_valid,
  output logic                      req_out_write,
  output logic [HOP_WIDTH-1:0]      req_out_hop,
  output logic [OFFSET_WIDTH-1:0]   req_out_addr,
  output logic [31:0]               req_out_wdata,
  output logic [2:0]                req_out_feed_lane,
  output logic [DELAY_WIDTH-1:0]    req_out_feed_delay,

  input  logic                      rsp_in_valid,
  input  logic [31:0]               rsp_in_rdata,
  input  logic                      rsp_in_feed_valid,
  input  logic [SYMBOLS-1:0]        rsp_in_feed_error,
  input  logic [SYMBOLS-1:0]        rsp_in_feed_decision,
  output logic                      rsp_out_valid,
  output logic [31:0]               rsp_out_rdata,
  output logic                      rsp_out_feed_valid,
  output logic [SYMBOLS-1:0]        rsp_out_feed_error,
  output logic [SYMBOLS-1:0]        rsp_out_feed_decision,

  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int VALUE_BITS = GROUPS * VALUE_WIDTH;

  logic                             rst_pin;
  logic                             samples_rst_n;
  logic                             blocks_rst_n;
  logic                             correction_rst_n;
  logic                             registers_rst_n;
  logic                             feed_rst_n;
  logic                             chain_rst_n;
  logic [NUM_STREAMS-1:0]           stream_rst_n;
  logic [NUM_SECTIONS-1:0]          section_rst_n;

  logic                             advance;
  logic                             sliced;
  logic [DECISION_BITS-1:0]         decision_code;
  logic [SYMBOLS-1:0]               error_negative;
  logic [GROUPS*CORRECTION_WIDTH-1:0] correction;

  logic [15:0]                      blocks_sliced;
  logic [6:0]                       fill;
  logic                             write_enable;
  logic [5:0]                       write_address;
  logic                             period_end;

  logic                             take;
  logic                             request_take;
  logic                             feed_delay_write;
  logic                             feed_stream_write;
  logic [31:0]                      read_data;
  logic [3:0]                       period_log2;
  logic                             adapt_enable;
  logic [DECAY_WIDTH-1:0]           decay_low;
  logic [DECAY_WIDTH-1:0]           decay_high;
  logic [NUM_SECTIONS-1:0]          section_write;
  logic [NUM_SECTIONS-1:0]          section_delay_write;
  logic [NUM_SECTIONS*32-1:0]       section_read_data;
  logic [NUM_SECTIONS*VALUE_BITS-1:0] section_value;

  logic [DELAY_WIDTH-1:0]           stream_delay [NUM_STREAMS];
  logic [DELAY_WIDTH-1:0]           stream_delay_written [NUM_STREAMS];
  logic [2*TAP_SYMBOLS-1:0]         stream_tap_code [NUM_STREAMS];
  logic [TAP_SYMBOLS-1:0]           stream_tap_written [NUM_STREAMS];
  logic                             stream_delay_write [NUM_STREAMS];

  logic                             feed_valid;
  logic [SYMBOLS-1:0]               feed_error;
  logic [SYMBOLS-1:0]               feed_decision;

  // RESET
  // The rst_n pin register, then one copy of the lane reset for each unit,
  // all at the same depth, so every clk register enters and leaves reset on
  // the same edge. The copies have equal inputs, and the keep attribute
  // stops synthesis from merging them back into one register.
  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    samples_rst_n <= rst_pin;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    blocks_rst_n <= rst_pin;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    correction_rst_n <= rst_pin;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    registers_rst_n <= rst_pin;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    feed_rst_n <= rst_pin;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    chain_rst_n <= rst_pin;
  end

  for (genvar k = 0; k < NUM_STREAMS; k++) begin : g_stream_reset
    (* keep *)
    always_ff @(posedge clk) begin
      stream_rst_n[k] <= rst_pin;
    end
  end

  for (genvar s = 0; s < NUM_SECTIONS; s++) begin : g_section_reset
    (* keep *)
    always_ff @(posedge clk) begin
      section_rst_n[s] <= rst_pin;
    end
  end

  // SCAN
  // The flow stitches the chains after synthesis.
  assign scan_out = '0;

  // SAMPLE PATH
  lane_samples u_samples (
    .clk            (clk),
    .rst_n          (samples_rst_n),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .correction     (correction),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .advance        (advance),
    .sliced         (sliced),
    .decision_code  (decision_code),
    .error_negative (error_negative)
  );

  // BLOCK TIME
  lane_blocks u_blocks (
    .clk           (clk),
    .rst_n         (blocks_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .period_log2   (period_log2),
    .blocks_sliced (blocks_sliced),
    .fill          (fill),
    .write_enable  (write_enable),
    .write_address (write_address),
    .period_end    (period_end)
  );

  // HISTORY STREAMS
  for (genvar k = 0; k < NUM_STREAMS; k++) begin : g_stream
    history_stream u_stream (
      .clk           (clk),
      .rst_n         (stream_rst_n[k]),
      .scan_en       (scan_en),
      .advance       (advance),
      .block_index   (blocks_sliced[5:0]),
      .fill          (fill),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (decision_code),
      .delay         (stream_delay[k]),
      .delay_written (stream_delay_written[k]),
      .delay_write   (stream_delay_write[k]),
      .tap_code      (stream_tap_code[k]),
      .tap_written   (stream_tap_written[k])
    );
  end

  // The last stream runs at the correlator delay.
  assign stream_delay[FEED_STREAM] = req_out_feed_delay;
  assign stream_delay_written[FEED_STREAM] = req_out_feed_delay;
  assign stream_delay_write[FEED_STREAM] = feed_stream_write;

  // SECTIONS
  for (genvar s = 0; s < NUM_SECTIONS; s++) begin : g_section
    section #(
      .INDEX (s)
    ) u_section (
      .clk            (clk),
      .rst_n          (section_rst_n[s]),
      .scan_en        (scan_en),
      .advance        (advance),
      .tap_code       (stream_tap_code[s]),
      .tap_written    (stream_tap_written[s]),
      .error_negative (error_negative),
      .adapt_enable   (adapt_enable),
      .period_end     (period_end),
      .decay_low      (decay_low),
      .decay_high     (decay_high),
      .write_valid    (section_write[s]),
      .write_offset   (req_out_addr[4:0]),
      .write_data     (req_out_wdata),
      .read_offset    (req_out_addr[4:0]),
      .read_data      (section_read_data[32*s +: 32]),
      .delay          (stream_delay[s]),
      .delay_written  (stream_delay_written[s]),
      .value          (section_value[VALUE_BITS*s +: VALUE_BITS])
    );

    assign stream_delay_write[s] = section_delay_write[s];
  end

  // CORRECTION
  lane_correction u_correction (
    .clk           (clk),
    .rst_n         (correction_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .section_value (section_value),
    .correction    (correction)
  );

  // LANE REGISTERS
  lane_registers u_registers (
    .clk               (clk),
    .rst_n             (registers_rst_n),
    .request_take      (request_take),
    .request_write     (req_in_write),
    .request_offset    (req_in_addr),
    .take              (take),
    .take_write        (req_out_write),
    .take_offset       (req_out_addr),
    .take_data         (req_out_wdata),
    .fill              (fill),
    .blocks_sliced     (blocks_sliced),
    .section_read_data (section_read_data),
    .period_log2       (period_log2),
    .adapt_enable      (adapt_enable),
    .decay_low         (decay_low),
    .decay_high        (decay_high),
    .section_write     (section_write),
    .delay_write       (section_delay_write),
    .read_data         (read_data)
  );

  // CORRELATOR FEED
  lane_feed u_feed (
    .clk            (clk),
    .rst_n          (feed_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .sliced         (sliced),
    .tap_code       (stream_tap_code[FEED_STREAM]),
    .tap_written    (stream_tap_written[FEED_STREAM]),
    .delay_write    (feed_delay_write),
    .error_negative (error_negative),
    .feed_valid     (feed_valid),
    .feed_error     (feed_error),
    .feed_decision  (feed_decision)
  );

  // CHAINS
  lane_chain u_chain (
    .clk                   (clk),
    .rst_n                 (chain_rst_n),
    .req_in_valid          (req_in_valid),
    .req_in_write          (req_in_write),
    .req_in_hop            (req_in_hop),
    .req_in_addr           (req_in_addr),
    .req_in_wdata          (req_in_wdata),
    .req_in_feed_lane      (req_in_feed_lane),
    .req_in_feed_delay     (req_in_feed_delay),
    .req_out_valid         (req_out_valid),
    .req_out_write         (req_out_write),
    .req_out_hop           (req_out_hop),
    .req_out_addr          (req_out_addr),
    .req_out_wdata         (req_out_wdata),
    .req_out_feed_lane     (req_out_feed_lane),
    .req_out_feed_delay    (req_out_feed_delay),
    .rsp_in_valid          (rsp_in_valid),
    .rsp_in_rdata          (rsp_in_rdata),
    .rsp_in_feed_valid     (rsp_in_feed_valid),
    .rsp_in_feed_error     (rsp_in_feed_error),
    .rsp_in_feed_decision  (rsp_in_feed_decision),
    .rsp_out_valid         (rsp_out_valid),
    .rsp_out_rdata         (rsp_out_rdata),
    .rsp_out_feed_valid    (rsp_out_feed_valid),
    .rsp_out_feed_error    (rsp_out_feed_error),
    .rsp_out_feed_decision (rsp_out_feed_decision),
    .take                  (take),
    .request_take          (request_take),
    .feed_delay_write      (feed_delay_write),
    .feed_stream_write     (feed_stream_write),
    .read_data             (read_data),
    .feed_valid            (feed_valid),
    .feed_error            (feed_error),
    .feed_decision         (feed_decision)
  );

endmodule
