// Lane registers and the decode of a taken request to them and to the sections.
module lane_registers
  import mactan_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          take,
  input  logic                          take_write,
  input  logic [OFFSET_WIDTH-1:0]       take_offset,
  input  logic [31:0]                   take_data,
  input  logic [6:0]                    fill,
  input  logic [15:0]                   blocks_sliced,
  input  logic [NUM_SECTIONS*32-1:0]    section_read_data,
  output logic [3:0]                    period_log2,
  output logic                          adapt_enable,
  output logic [DECAY_WIDTH-1:0]        decay_low,
  output logic [DECAY_WIDTH-1:0]        decay_high,
  output logic [NUM_SECTIONS-1:0]       section_write,
  output logic [NUM_SECTIONS-1:0]       delay_write,
  output logic [31:0]                   read_data
);

  localparam int PERIOD_MIN = 7;

  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] DECAY_MIN = 8'h08;
  localparam logic [7:0] DECAY_MAX = 8'h0C;
  localparam logic [4:0] SEC_DELAY = 5'h04;

  logic [DECAY_WIDTH-1:0] decay_min;
  logic [DECAY_WIDTH-1:0] decay_max;
  logic                   lane_write;
  logic [2:0]             region;
  logic [31:0]            lane_read_data;

  assign lane_write = take & take_write;
  assign region = take_offset[7:5];

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_log2 <= 4'(PERIOD_MIN);
      adapt_enable <= 1'b0;
    end else if (lane_write && take_offset == LANE_CTRL) begin
      period_log2 <= (take_data[3:0] < 4'(PERIOD_MIN)) ? 4'(PERIOD_MIN) : take_data[3:0];
      adapt_enable <= take_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_min <= '0;
    end else if (lane_write && take_offset == DECAY_MIN) begin
      decay_min <= take_data[DECAY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_max <= DECAY_WIDTH'(DECAY_BOUND);
    end else if (lane_write && take_offset == DECAY_MAX) begin
      if (take_data[DECAY_WIDTH-1:0] > DECAY_WIDTH'(DECAY_BOUND)) begin
        decay_max <= DECAY_WIDTH'(DECAY_BOUND);
      end else begin
        decay_max <= take_data[DECAY_WIDTH-1:0];
      end
    end
  end

  // a_hi is DECAY_MAX and a_lo the smaller of DECAY_MIN and a_hi.
  assign decay_high = decay_max;
  assign decay_low = (decay_min < decay_max) ? decay_min : decay_max;

  // SECTION WRITES
  // Section s answers at offsets 0x20 + 0x20 s to 0x3C + 0x20 s.
  for (genvar s = 0; s < NUM_SECTIONS; s++) begin : g_write
    assign section_write[s] = lane_write && region == 3'(s + 1);
  end

  // A delay write reaches the section register at the edge that sets
  // delay_write, so the stream sees both in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_write <= '0;
    end else begin
      for (int s = 0; s < NUM_SECTIONS; s++) begin
        delay_write[s] <= section_write[s] && take_offset[4:0] == SEC_DELAY;
      end
    end
  end

  // READ
  always_comb begin
    case (take_offset)
      LANE_CTRL:   lane_read_data = {23'd0, adapt_enable, 4'd0, period_log2};
      LANE_STATUS: lane_read_data = {blocks_sliced, 9'd0, fill};
      DECAY_MIN:   lane_read_data = {20'd0, decay_min};
      DECAY_MAX:   lane_read_data = {20'd0, decay_max};
      default:     lane_read_data = '0;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (region == 3'd0) begin
      read_data = lane_read_data;
    end
    for (int s = 0; s < NUM_SECTIONS; s++) begin
      if (region == 3'(s + 1)) begin
        read_data = section_read_data[32*s +: 32];
      end
    end
  end

endmodule
