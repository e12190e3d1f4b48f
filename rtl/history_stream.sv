// One read stream: its SRAM pair, the anchored read, the window and the 54 realigned taps.
module history_stream
  import mactan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,
  input  logic [5:0]               block_index,
  input  logic [6:0]               fill,
  input  logic                     write_enable,
  input  logic [5:0]               write_address,
  input  logic [DECISION_BITS-1:0] write_data,
  input  logic [DELAY_WIDTH-1:0]   delay,
  input  logic [DELAY_WIDTH-1:0]   delay_written,
  input  logic                     delay_write,
  output logic [2*TAP_SYMBOLS-1:0] tap_code,
  output logic [TAP_SYMBOLS-1:0]   tap_written
);

  localparam int ANCHOR_WIDTH = 7;
  localparam int ANCHOR_MIN = 9;
  localparam int SHIFT_SUM_WIDTH = 14;
  localparam int RECIPROCAL = 2521;
  localparam int RECIPROCAL_SHIFT = 17;
  localparam int PRODUCT_WIDTH = DELAY_WIDTH + 12;

  logic                      block_clock;
  logic                      anchor_low;
  logic [PRODUCT_WIDTH-1:0]  anchor_product;
  logic [PRODUCT_WIDTH-1:0]  anchor_offset;
  logic [ANCHOR_WIDTH-1:0]   anchor_quotient;
  logic [ANCHOR_WIDTH-1:0]   anchor_seen;
  logic [SHIFT_SUM_WIDTH-1:0] base_seen;
  logic [1:0]                write_delayed;
  logic                      lag;
  logic [DELAY_WIDTH-1:0]    delay_hold;
  logic [ANCHOR_WIDTH-1:0]   anchor_hold;
  logic [SHIFT_SUM_WIDTH-1:0] base_hold;
  logic                      anchor_pending;
  logic                      anchor_dirty;
  logic                      anchor_moved;
  logic [DELAY_WIDTH-1:0]    delay_use;
  logic [ANCHOR_WIDTH-1:0]   anchor_use;
  logic [SHIFT_SUM_WIDTH-1:0] base_use;
  logic [5:0]                read_address;
  logic                      word_written;
  logic signed [SHIFT_SUM_WIDTH-1:0] offset;
  logic [6:0]                read_shift;
  logic                      read_shift_valid;
  logic                      read_written;
  logic                      read_reanchored;
  logic [DECISION_BITS-1:0]  ram_data;
  logic [DECISION_BITS-1:0]  previous_code [2];
  logic [1:0]                previous_written;
  logic [2:0]                window_written;
  logic [2*TAP_SYMBOLS-1:0]  shifted_code;
  logic [TAP_SYMBOLS-1:0]    shifted_written;

  clock_gate u_gate (
    .clk          (clk),
    .enable       (advance | ~rst_n),
    .test_enable  (scan_en),
    .gated_clock  (block_clock)
  );

  // ANCHOR
  // Q = max(9, floor((D_w - 26) / 52)). For D_w of 494 and above the product
  // by 2521 / 2^17 equals the division by 52 for every 12-bit operand, and
  // below 494 the anchor is 9. The anchor follows D_w two cycles later and
  // the base 52 Q + 103 three cycles later.
  always_ff @(posedge clk) begin
    anchor_low <= (delay_written < DELAY_WIDTH'(494));
    anchor_product <= PRODUCT_WIDTH'(delay_written) * PRODUCT_WIDTH'(RECIPROCAL);
    anchor_seen <= anchor_low ? ANCHOR_WIDTH'(ANCHOR_MIN) : anchor_quotient;
    base_seen <= SHIFT_SUM_WIDTH'(103) + SHIFT_SUM_WIDTH'(52 * anchor_seen);
  end

  assign anchor_offset = anchor_product - PRODUCT_WIDTH'(26 * RECIPROCAL);
  assign anchor_quotient = anchor_offset[RECIPROCAL_SHIFT +: ANCHOR_WIDTH];

  // delay_write is high in the cycle after D_w was written. For that cycle
  // and the next two the read uses the last pair of delay and anchor from
  // before the write, so a window never mixes a new delay with an old anchor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delayed <= '0;
    end else begin
      write_delayed <= {write_delayed[0], delay_write};
    end
  end

  assign lag = delay_write | (|write_delayed);

  always_ff @(posedge clk) begin
    if (!lag) begin
      delay_hold <= delay;
      anchor_hold <= anchor_seen;
      base_hold <= base_seen;
    end
  end

  assign delay_use = lag ? delay_hold : delay;
  assign anchor_use = lag ? anchor_hold : anchor_seen;
  assign base_use = lag ? base_hold : base_seen;

  // A write of the delay anchors the stream again. anchor_pending marks a
  // write whose pair is not yet in use, anchor_dirty a pair in use that no
  // read has taken yet. anchor_moved tells the read that its pair differs
  // from the one of the previous read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_pending <= 1'b0;
    end else if (delay_write) begin
      anchor_pending <= 1'b1;
    end else if (!lag) begin
      anchor_pending <= 1'b0;
    end
  end

  assign anchor_moved = anchor_dirty | (anchor_pending & ~lag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_dirty <= 1'b0;
    end else if (advance) begin
      anchor_dirty <= 1'b0;
    end else begin
      anchor_dirty <= anchor_moved;
    end
  end

  // READ ISSUE
  // The read at the slice of block X - 7 fetches the word of block X - Q. That
  // word is written when the fill before this edge is at least Q - 8.
  assign read_address = block_index + 6'd7 - anchor_use[5:0];
  assign word_written = (8'(fill) + 8'd8) >= 8'(anchor_use);
  assign offset = base_use - SHIFT_SUM_WIDTH'(delay_use);

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      read_shift <= '0;
      read_shift_valid <= 1'b0;
      read_written <= 1'b0;
      read_reanchored <= 1'b0;
    end else begin
      read_shift <= offset[6:0];
      read_shift_valid <= (offset[SHIFT_SUM_WIDTH-1:7] == '0);
      read_written <= word_written;
      read_reanchored <= anchor_moved;
    end
  end

  history_ram u_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (advance),
    .read_address  (read_address),
    .read_data     (ram_data)
  );

  // CAPTURE
  // Window words 0, 1 and 2 are the blocks X - Q - 2, X - Q - 1 and X - Q.
  // After a new anchor the two previous words belong to the old one.
  assign window_written = {read_written,
                           previous_written[0] & ~read_reanchored,
                           previous_written[1] & ~read_reanchored};

  realign_shifter u_shifter (
    .window_code  ({ram_data, previous_code[0], previous_code[1]}),
    .word_written (window_written),
    .shift        (read_shift),
    .shift_valid  (read_shift_valid),
    .tap_code     (shifted_code),
    .tap_written  (shifted_written)
  );

  always_ff @(posedge block_clock) begin
    previous_code[0] <= ram_data;
    previous_code[1] <= previous_code[0];
  end

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      previous_written <= '0;
      tap_code <= '0;
      tap_written <= '0;
    end else begin
      previous_written[0] <= read_written;
      previous_written[1] <= previous_written[0] & ~read_reanchored;
      tap_code <= shifted_code;
      tap_written <= shifted_written;
    end
  end

endmodule
