// Core half of the clock-domain bridge.
module bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        request,
  input  logic [15:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        correlator_valid,
  output logic        chain_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        correlator_done,
  input  logic [31:0] correlator_rdata,
  input  logic        chain_done,
  input  logic [31:0] chain_rdata
);

  localparam int DISCARD_CYCLES = 32;
  localparam int TIMER_WIDTH = 7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_sync;
  logic hresetn_sync;
  logic half_rst_n;
  logic target_chain;
  logic [5:0] discard_count;
  logic [TIMER_WIDTH-1:0] timer;
  logic target_done;
  logic [31:0] target_rdata;

  // SYNCHRONIZERS
  synchronizer u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  synchronizer u_hresetn_sync (
    .clk(clk),
    .data_in(hresetn),
    .data_out(hresetn_sync)
  );

  assign half_rst_n = rst_n & hresetn_sync;

  // STALE RESPONSE WINDOW
  // Responses carry no tag and the chains keep running through an hresetn, so after it the core half
  // issues nothing until any response still in the chains has arrived and been ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= 6'd0;
    end else if (!hresetn_sync) begin
      discard_count <= 6'(DISCARD_CYCLES);
    end else if (state == STATE_WAIT && timer == '1) begin
      discard_count <= 6'(DISCARD_CYCLES);
    end else if (discard_count != 6'd0) begin
      discard_count <= discard_count - 6'd1;
    end
  end

  // HANDSHAKE
  assign target_done = target_chain ? chain_done : correlator_done;
  assign target_rdata = target_chain ? chain_rdata : correlator_rdata;

  always_ff @(posedge clk) begin
    if (!half_rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      correlator_valid <= 1'b0;
      chain_valid <= 1'b0;
      timer <= '0;
    end else begin
      correlator_valid <= 1'b0;
      chain_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          timer <= '0;
          if (request_sync && discard_count == 6'd0) begin
            state <= STATE_WAIT;
            correlator_valid <= !request_addr[12];
            chain_valid <= request_addr[12];
          end
        end
        STATE_WAIT: begin
          timer <= timer + 1'b1;
          if (target_done) begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
          end else if (timer == '1) begin
            // A target that never answers ends the access with ERROR instead of holding the bus.
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_error <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Loaded when the access is issued, from fields the AHB half holds stable while the request is high.
  always_ff @(posedge clk) begin
    if (!half_rst_n) begin
      target_chain <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 16'h0000;
      access_wdata <= 32'h00000000;
    end else if (state == STATE_IDLE && request_sync && discard_count == 6'd0) begin
      target_chain <= request_addr[12];
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // RESPONSE DATA
  // No reset, so an access whose acknowledge has crossed completes with its data through a core reset.
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && target_done) begin
      response_rdata <= target_rdata;
    end
  end

  // ASSERTIONS
  property response_stable;
    @(posedge clk) disable iff (!half_rst_n || !hresetn) (acknowledge && $past(acknowledge)) |-> $stable(response_rdata) && $stable(response_error);
  endproperty
  assert property (response_stable);

endmodule
