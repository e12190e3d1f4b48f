// Lane registers and the decode of a taken request to them and to the sections.
module lane_registers
  import mactan_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          request_take,
  input  logic                          request_write,
  input  logic [OFFSET_WIDTH-1:0]       request_offset,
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
  localparam int LANE_READS = 4;
  localparam int SECTION_BASE = 32;
  localparam int SECTION_STRIDE = 32;
  localparam int SEC_DELAY = 4;

  logic [DECAY_WIDTH-1:0] decay_min;
  logic [DECAY_WIDTH-1:0] decay_max;
  logic                   lane_write;
  logic [2:0]             region;
  logic                   request_read;
  logic [LANE_READS-1:0]  lane_read;
  logic [NUM_SECTIONS-1:0] section_read;
  logic [NUM_SECTIONS-1:0] delay_take;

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

  // PIN DECODE
  // Delay writes and read selections are decoded from the request at the
  // pins and registered with its take, so that the cycle after the take
  // holds only wires and selection.
  assign request_read = request_take && !request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_take <= '0;
      lane_read <= '0;
      section_read <= '0;
    end else begin
      for (int s = 0; s < NUM_SECTIONS; s++) begin
        delay_take[s] <= request_take && request_write
          && request_offset == OFFSET_WIDTH'(SECTION_BASE + SECTION_STRIDE * s + SEC_DELAY);
        section_read[s] <= request_read && request_offset[7:5] == 3'(s + 1);
      end
      lane_read[0] <= request_read && request_offset == LANE_CTRL;
      lane_read[1] <= request_read && request_offset == LANE_STATUS;
      lane_read[2] <= request_read && request_offset == DECAY_MIN;
      lane_read[3] <= request_read && request_offset == DECAY_MAX;
    end
  end

  // A delay write reaches the section register at the edge that sets
  // delay_write, so the stream sees both in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_write <= '0;
    end else begin
      delay_write <= delay_take;
    end
  end

  // READ
  // The selections are one-hot and all clear unless the taken request is a
  // read, so the read data is an AND-OR of the registers.
  always_comb begin
    read_data = '0;
    read_data = read_data | ({32{lane_read[0]}} & {23'd0, adapt_enable, 4'd0, period_log2});
    read_data = read_data | ({32{lane_read[1]}} & {blocks_sliced, 9'd0, fill});
    read_data = read_data | ({32{lane_read[2]}} & {20'd0, decay_min});
    read_data = read_data | ({32{lane_read[3]}} & {20'd0, decay_max});
    for (int s = 0; s < NUM_SECTIONS; s++) begin
      read_data = read_data | ({32{section_read[s]}} & section_read_data[32*s +: 32]);
    end
  end

endmodule
