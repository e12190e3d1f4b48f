// AHB-Lite slave with address decode and the top registers.
module ahb_slave
  import mactan_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_ready,
  input  logic        bridge_busy,
  output logic        bridge_start,
  output logic [15:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_4952;
  localparam logic [3:0] LANE_FIELD = 4'(NUM_LANES);
  localparam logic [3:0] SECTION_FIELD = 4'(NUM_SECTIONS);
  localparam logic [4:0] SECTION_LAST_OFFSET = 5'h14;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_START,
    PHASE_WAIT
  } phase_t;

  phase_t phase;
  logic [31:0] scratch;
  logic scratch_write;
  logic core_write;
  logic [15:0] core_addr;

  logic accept;
  logic format_ok;
  logic top_hit;
  logic correlator_hit;
  logic lane_offset_ok;
  logic lane_hit;
  logic core_hit;
  logic transfer_error;
  logic [31:0] top_rdata;

  // ADDRESS DECODE
  assign accept = hsel & hready & htrans[1];
  assign format_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign top_hit = haddr[15:4] == 12'h000;
  assign correlator_hit = ((haddr[15:8] == 8'h01) && (haddr[7:2] <= 6'd2)) || (haddr[15:8] == 8'h02);

  // Offsets 0x00 to 0x0C, then one 0x20 block per section holding 0x00 to 0x14.
  always_comb begin
    if (haddr[7:5] == 3'd0) begin
      lane_offset_ok = !haddr[4];
    end else begin
      lane_offset_ok = (haddr[7:5] <= 3'(NUM_SECTIONS)) && (haddr[4:0] <= SECTION_LAST_OFFSET);
    end
  end

  assign lane_hit = (haddr[15:11] == 5'b00010) && lane_offset_ok;
  assign core_hit = correlator_hit | lane_hit;
  assign transfer_error = !format_ok || !(top_hit || core_hit) || (core_hit && !core_ready);

  // TOP REGISTER READ
  // A read right after a SCRATCH write takes the write data of the data phase that ends with it.
  always_comb begin
    case (haddr[3:2])
      2'd0: top_rdata = ID_VALUE;
      2'd1: top_rdata = {24'h000000, SECTION_FIELD, LANE_FIELD};
      2'd2: top_rdata = scratch_write ? hwdata : scratch;
      default: top_rdata = {30'h00000000, bridge_busy, core_ready};
    endcase
  end

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'h00000000;
      scratch <= 32'h00000000;
      scratch_write <= 1'b0;
    end else begin
      if (scratch_write) begin
        scratch <= hwdata;
      end
      scratch_write <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          hrdata <= 32'h00000000;
          if (accept) begin
            if (transfer_error) begin
              phase <= PHASE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (top_hit) begin
              if (!hwrite) begin
                hrdata <= top_rdata;
              end
              scratch_write <= hwrite && (haddr[3:2] == 2'd2);
            end else begin
              phase <= PHASE_START;
              hreadyout <= 1'b0;
            end
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        PHASE_START: begin
          if (!core_ready) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else begin
            phase <= PHASE_WAIT;
          end
        end
        default: begin
          if (bridge_done) begin
            if (bridge_error) begin
              phase <= PHASE_ERROR;
              hresp <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              hreadyout <= 1'b1;
              if (!core_write) begin
                hrdata <= bridge_rdata;
              end
            end
          end else if (!core_ready) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end
      endcase
    end
  end

  // CORE ACCESS
  always_ff @(posedge hclk) begin
    if (phase == PHASE_IDLE && accept) begin
      core_addr <= haddr;
      core_write <= hwrite;
    end
  end

  // Write data is valid in the first data phase cycle, when the bridge takes the access.
  assign bridge_start = (phase == PHASE_START) && core_ready;
  assign bridge_addr = core_addr;
  assign bridge_write = core_write;
  assign bridge_wdata = hwdata;

  // ASSERTIONS
  property error_second_cycle;
    @(posedge hclk) disable iff (!hresetn) (hresp && !hreadyout) |=> (hresp && hreadyout);
  endproperty
  assert property (error_second_cycle);

endmodule
