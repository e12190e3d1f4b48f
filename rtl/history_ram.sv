// One SRAM pair holding the decision codes of the last 64 blocks.
module history_ram
  import mactan_pkg::*;
(
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [5:0]               write_address,
  input  logic [DECISION_BITS-1:0] write_data,
  input  logic                     read_enable,
  input  logic [5:0]               read_address,
  output logic [DECISION_BITS-1:0] read_data
);

  localparam int WEST_BITS = 64;
  localparam int EAST_BITS = DECISION_BITS - WEST_BITS;

  logic [63:0] west_data;
  logic [63:0] east_data;
  logic [63:0] east_write_data;
  logic [63:0] east_mask;

  assign east_write_data = {{(64 - EAST_BITS){1'b0}}, write_data[DECISION_BITS-1:WEST_BITS]};
  assign east_mask = {{(64 - EAST_BITS){1'b0}}, {EAST_BITS{1'b1}}};

  // SYMBOLS 0 TO 31
  fakeregfile_64x64 u_west (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (west_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[WEST_BITS-1:0]),
    .wmask_in  ({64{1'b1}})
  );

  // SYMBOLS 32 TO 51
  fakeregfile_64x64 u_east (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (east_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (east_write_data),
    .wmask_in  (east_mask)
  );

  assign read_data = {east_data[EAST_BITS-1:0], west_data};

endmodule
