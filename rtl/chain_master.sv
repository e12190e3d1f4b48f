// Top end of the lane request and response chains.
module chain_master
  import mactan_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [15:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,
  input  logic [2:0]              feed_lane,
  input  logic [DELAY_WIDTH-1:0]  feed_delay,
  output logic                    req_valid,
  output logic                    req_write,
  output logic [HOP_WIDTH-1:0]    req_hop,
  output logic [OFFSET_WIDTH-1:0] req_addr,
  output logic [31:0]             req_wdata,
  output logic [2:0]              req_feed_lane,
  output logic [DELAY_WIDTH-1:0]  req_feed_delay,
  input  logic                    rsp_valid,
  input  logic [31:0]             rsp_rdata
);

  // REQUEST
  // The hop count is the lane number, as each lane in front of the target decrements it by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_hop <= '0;
      req_addr <= '0;
      req_wdata <= 32'h00000000;
      req_feed_lane <= 3'd0;
      req_feed_delay <= DELAY_WIDTH'(DELAY_MIN);
    end else begin
      req_valid <= access_valid;
      if (access_valid) begin
        req_write <= access_write;
        req_hop <= access_addr[8 +: HOP_WIDTH];
        req_addr <= access_addr[OFFSET_WIDTH-1:0];
        req_wdata <= access_wdata;
      end
      req_feed_lane <= feed_lane;
      req_feed_delay <= feed_delay;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= 32'h00000000;
    end else begin
      access_done <= rsp_valid;
      if (rsp_valid) begin
        access_rdata <= rsp_rdata;
      end
    end
  end

endmodule
