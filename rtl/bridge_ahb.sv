// AHB half of the clock-domain bridge.
module bridge_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_ready_source,
  output logic        core_ready,
  input  logic        start,
  input  logic [15:0] start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        busy,
  output logic        request,
  output logic [15:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic acknowledge_sync;
  logic half_rst_n;
  logic pending;

  // SYNCHRONIZERS
  synchronizer u_core_ready_sync (
    .clk(hclk),
    .data_in(core_ready_source),
    .data_out(core_ready)
  );

  synchronizer u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  assign half_rst_n = hresetn & core_ready;

  // HANDSHAKE
  // A new request rises only once the acknowledge of the previous one has returned to zero.
  always_ff @(posedge hclk) begin
    if (!half_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (done) begin
        request <= 1'b0;
      end else if (pending && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  // Held stable while the request is high.
  always_ff @(posedge hclk) begin
    if (start) begin
      request_addr <= start_addr;
      request_write <= start_write;
      request_wdata <= start_wdata;
    end
  end

  // RESPONSE
  // The core half holds the response stable while its acknowledge is high.
  assign done = request & acknowledge_sync;
  assign done_error = response_error;
  assign done_rdata = response_rdata;
  assign busy = pending | request | acknowledge_sync;

  // ASSERTIONS
  property start_when_idle;
    @(posedge hclk) disable iff (!half_rst_n) start |-> !request && !pending;
  endproperty
  assert property (start_when_idle);

  property request_fields_stable;
    @(posedge hclk) disable iff (!half_rst_n) (request && $past(request)) |-> $stable(request_addr) && $stable(request_write) && $stable(request_wdata);
  endproperty
  assert property (request_fields_stable);

endmodule
