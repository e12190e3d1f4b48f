// Request and response chain stages of one lane, one register per hop.
module lane_chain
  import mactan_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        req_in_valid,
  input  logic                        req_in_write,
  input  logic [HOP_WIDTH-1:0]        req_in_hop,
  input  logic [OFFSET_WIDTH-1:0]     req_in_addr,
  input  logic [31:0]                 req_in_wdata,
  input  logic [2:0]                  req_in_feed_lane,
  input  logic [DELAY_WIDTH-1:0]      req_in_feed_delay,
  output logic                        req_out_valid,
  output logic                        req_out_write,
  output logic [HOP_WIDTH-1:0]        req_out_hop,
  output logic [OFFSET_WIDTH-1:0]     req_out_addr,
  output logic [31:0]                 req_out_wdata,
  output logic [2:0]                  req_out_feed_lane,
  output logic [DELAY_WIDTH-1:0]      req_out_feed_delay,

  input  logic                        rsp_in_valid,
  input  logic [31:0]                 rsp_in_rdata,
  input  logic                        rsp_in_feed_valid,
  input  logic [SYMBOLS-1:0]          rsp_in_feed_error,
  input  logic [SYMBOLS-1:0]          rsp_in_feed_decision,
  output logic                        rsp_out_valid,
  output logic [31:0]                 rsp_out_rdata,
  output logic                        rsp_out_feed_valid,
  output logic [SYMBOLS-1:0]          rsp_out_feed_error,
  output logic [SYMBOLS-1:0]          rsp_out_feed_decision,

  output logic                        take,
  output logic                        request_take,
  output logic                        feed_delay_write,
  output logic                        feed_stream_write,
  input  logic [31:0]                 read_data,
  input  logic                        feed_valid,
  input  logic [SYMBOLS-1:0]          feed_error,
  input  logic [SYMBOLS-1:0]          feed_decision
);

  logic feed_selected;
  logic feed_delay_change;

  // REQUEST CHAIN
  // The request registers also hold the taken request for the lane's decode.
  // request_take lets the lane decode a request at the pins, one cycle
  // ahead of its take.
  assign request_take = req_in_valid && req_in_hop == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
      take <= 1'b0;
    end else begin
      req_out_valid <= req_in_valid && req_in_hop != '0;
      take <= request_take;
    end
  end

  // FEED DELAY CHANGE
  // Both registers mark the first cycle with a new feed_delay. The feed
  // stream has its own copy so that each can be placed by its loads. Yosys
  // merges a kept register into an equal one without the attribute, so
  // both carry it.
  assign feed_delay_change = req_in_feed_delay != req_out_feed_delay;

  (* keep *)
  always_ff @(posedge clk) begin
    feed_delay_write <= feed_delay_change;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    feed_stream_write <= feed_delay_change;
  end

  always_ff @(posedge clk) begin
    req_out_write <= req_in_write;
    req_out_hop <= req_in_hop - HOP_WIDTH'(1);
    req_out_addr <= req_in_addr;
    req_out_wdata <= req_in_wdata;
    req_out_feed_lane <= req_in_feed_lane - 3'd1;
    req_out_feed_delay <= req_in_feed_delay;
  end

  // feed_lane is carried in every cycle, so the selection follows it even
  // during reset.
  always_ff @(posedge clk) begin
    feed_selected <= (req_in_feed_lane == 3'd0);
  end

  // RESPONSE CHAIN
  // A taken request is answered at the edge after its take, 2 cycles after it
  // was on req_in. read_data is zero unless the taken request is a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= take | rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rsp_out_rdata <= read_data;
    end else begin
      rsp_out_rdata <= rsp_in_rdata;
    end
  end

  // CORRELATOR FEED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_feed_valid <= 1'b0;
    end else if (feed_selected) begin
      rsp_out_feed_valid <= feed_valid;
    end else begin
      rsp_out_feed_valid <= rsp_in_feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_selected) begin
      rsp_out_feed_error <= feed_error;
      rsp_out_feed_decision <= feed_decision;
    end else begin
      rsp_out_feed_error <= rsp_in_feed_error;
      rsp_out_feed_decision <= rsp_in_feed_decision;
    end
  end

endmodule
