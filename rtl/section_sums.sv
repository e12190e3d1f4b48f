// Group sums and feed-forward sums w_B, from the taps to the register at B - 4.
module section_sums
  import mactan_pkg::*;
#(
  parameter int TABLE_WIDTH = GAIN_WIDTH + 1
) (
  input  logic                                    block_clock,
  input  logic                                    live,
  input  logic [2*TAP_SYMBOLS-1:0]                tap_code,
  input  logic [TAP_SYMBOLS-1:0]                  tap_written,
  input  logic signed [GAIN_WIDTH-1:0]            table_gain,
  input  logic [GROUPS-1:1][TABLE_WIDTH-1:0]      term,
  output logic [GROUPS-1:0][SUM_WIDTH-1:0]        sum
);

  // A term is at most 6 |T_p| and T_p never exceeds |2 g|, so it fits
  // MULTIPLE_WIDTH bits. The terms of block B are compressed in chunks of
  // up to four at B - 5 and summed at B - 4. Rows are added modulo
  // 2^SUM_WIDTH, which is exact since every w_B fits SUM_WIDTH bits.
  localparam int MULTIPLE_WIDTH = TABLE_WIDTH + 3;
  localparam int CHUNK = 4;
  localparam int CHUNKS = (GROUPS + CHUNK - 1) / CHUNK;

  // GROUP SUMS
  // n = c0 + c1 + c2 + c3 - 6 with c the decision codes, decoded into a
  // one-hot magnitude 1 to 6 and a sign.
  logic [GROUPS-1:0][6:1] magnitude;
  logic [GROUPS-1:0] negative;

  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      logic [3:0] code_sum;
      logic complete;
      code_sum = '0;
      complete = live;
      for (int i = 1; i <= 4; i++) begin
        code_sum = code_sum + 4'(tap_code[2*(4*j+i)+:2]);
        complete = complete && tap_written[4*j+i];
      end
      magnitude[j] = '0;
      negative[j] = 1'b0;
      if (complete) begin
        case (code_sum)
          4'd0: magnitude[j] = 6'b100000;
          4'd1: magnitude[j] = 6'b010000;
          4'd2: magnitude[j] = 6'b001000;
          4'd3: magnitude[j] = 6'b000100;
          4'd4: magnitude[j] = 6'b000010;
          4'd5: magnitude[j] = 6'b000001;
          4'd7: magnitude[j] = 6'b000001;
          4'd8: magnitude[j] = 6'b000010;
          4'd9: magnitude[j] = 6'b000100;
          4'd10: magnitude[j] = 6'b001000;
          4'd11: magnitude[j] = 6'b010000;
          4'd12: magnitude[j] = 6'b100000;
          default: magnitude[j] = '0;
        endcase
        negative[j] = code_sum < 4'd6;
      end
    end
  end

  // MULTIPLES OF THE TABLE
  logic [GROUPS-1:0][6:1][MULTIPLE_WIDTH-1:0] multiple;

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      logic signed [MULTIPLE_WIDTH-1:0] single;
      logic signed [MULTIPLE_WIDTH-1:0] triple;
      if (p == 0) begin
        single = MULTIPLE_WIDTH'($signed({table_gain, 1'b0}));
      end else begin
        single = MULTIPLE_WIDTH'($signed(term[p]));
      end
      triple = single + (single <<< 1);
      multiple[p][1] = single;
      multiple[p][2] = single <<< 1;
      multiple[p][3] = triple;
      multiple[p][4] = single <<< 2;
      multiple[p][5] = single + (single <<< 2);
      multiple[p][6] = triple <<< 1;
    end
  end

  // TERMS
  // A negative term is the inverted selection plus one. The ones ride in
  // the free low bit of each carry row and as spare bits to B - 4.
  logic [GROUPS-1:0][GROUPS-1:0][MULTIPLE_WIDTH-1:0] row;

  always_comb begin
    row = '0;
    for (int j = 0; j < GROUPS; j++) begin
      for (int k = 0; k <= j; k++) begin
        logic [MULTIPLE_WIDTH-1:0] selected;
        selected = '0;
        for (int m = 1; m <= 6; m++) begin
          selected = selected | (multiple[j-k][m] & {MULTIPLE_WIDTH{magnitude[k][m]}});
        end
        selected = selected ^ {MULTIPLE_WIDTH{negative[k]}};
        row[j][k] = selected;
      end
    end
  end

  // FIRST HALF, B - 5
  // Each chunk of up to four terms is compressed by full adders to a sum
  // row and a carry row. Above the sign bit of the terms every column of a
  // full adder sees copies of the same bits, so a row is kept only up to
  // the bit from which the higher bits are copies of it.
  logic [GROUPS-1:0][CHUNKS-1:0][SUM_WIDTH-1:0] chunk_sum;
  logic [GROUPS-1:0][CHUNKS-1:0][SUM_WIDTH-1:0] chunk_carry;
  logic [GROUPS-1:0][CHUNKS-1:0][1:0] chunk_spare;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int FIRST = CHUNK * c;
      localparam int TERMS = (j - FIRST + 1 < CHUNK) ? j - FIRST + 1 : CHUNK;
      if (TERMS <= 0) begin : g_unused
        assign chunk_sum[j][c] = '0;
        assign chunk_carry[j][c] = '0;
        assign chunk_spare[j][c] = '0;
      end else if (TERMS == 1) begin : g_single
        logic [MULTIPLE_WIDTH-1:0] kept_sum;
        logic kept_spare;
        always_ff @(posedge block_clock) begin
          kept_sum <= row[j][FIRST];
          kept_spare <= negative[FIRST];
        end
        assign chunk_sum[j][c] = SUM_WIDTH'($signed(kept_sum));
        assign chunk_carry[j][c] = '0;
        assign chunk_spare[j][c] = {1'b0, kept_spare};
      end else if (TERMS == 2) begin : g_pair
        logic [MULTIPLE_WIDTH-1:0] kept_sum;
        logic [MULTIPLE_WIDTH-1:0] kept_carry;
        logic [1:0] kept_spare;
        always_ff @(posedge block_clock) begin
          kept_sum <= row[j][FIRST];
          kept_carry <= row[j][FIRST+1];
          kept_spare <= {negative[FIRST+1], negative[FIRST]};
        end
        assign chunk_sum[j][c] = SUM_WIDTH'($signed(kept_sum));
        assign chunk_carry[j][c] = SUM_WIDTH'($signed(kept_carry));
        assign chunk_spare[j][c] = kept_spare;
      end else if (TERMS == 3) begin : g_triple
        logic [MULTIPLE_WIDTH-1:0] first;
        logic [MULTIPLE_WIDTH-1:0] second;
        logic [MULTIPLE_WIDTH-1:0] third;
        logic [MULTIPLE_WIDTH-1:0] kept_sum;
        logic [MULTIPLE_WIDTH:0] kept_carry;
        logic [1:0] kept_spare;
        assign first = row[j][FIRST];
        assign second = row[j][FIRST+1];
        assign third = row[j][FIRST+2];
        always_ff @(posedge block_clock) begin
          kept_sum <= first ^ second ^ third;
          kept_carry <= {(first & second) | (first & third) | (second & third), negative[FIRST]};
          kept_spare <= {negative[FIRST+2], negative[FIRST+1]};
        end
        assign chunk_sum[j][c] = SUM_WIDTH'($signed(kept_sum));
        assign chunk_carry[j][c] = SUM_WIDTH'($signed(kept_carry));
        assign chunk_spare[j][c] = kept_spare;
      end else begin : g_quad
        logic [MULTIPLE_WIDTH-1:0] first;
        logic [MULTIPLE_WIDTH-1:0] second;
        logic [MULTIPLE_WIDTH-1:0] third;
        logic [MULTIPLE_WIDTH:0] partial_sum;
        logic [MULTIPLE_WIDTH:0] partial_carry;
        logic [MULTIPLE_WIDTH:0] fourth;
        logic [MULTIPLE_WIDTH:0] kept_sum;
        logic [MULTIPLE_WIDTH+1:0] kept_carry;
        logic [1:0] kept_spare;
        assign first = row[j][FIRST];
        assign second = row[j][FIRST+1];
        assign third = row[j][FIRST+2];
        assign partial_sum = (MULTIPLE_WIDTH + 1)'($signed(first ^ second ^ third));
        assign partial_carry = {(first & second) | (first & third) | (second & third), negative[FIRST]};
        assign fourth = (MULTIPLE_WIDTH + 1)'($signed(row[j][FIRST+3]));
        always_ff @(posedge block_clock) begin
          kept_sum <= partial_sum ^ partial_carry ^ fourth;
          kept_carry <= {(partial_sum & partial_carry) | (partial_sum & fourth) | (partial_carry & fourth),
                         negative[FIRST+1]};
          kept_spare <= {negative[FIRST+3], negative[FIRST+2]};
        end
        assign chunk_sum[j][c] = SUM_WIDTH'($signed(kept_sum));
        assign chunk_carry[j][c] = SUM_WIDTH'($signed(kept_carry));
        assign chunk_spare[j][c] = kept_spare;
      end
    end
  end

  // SECOND HALF, B - 4
  always_ff @(posedge block_clock) begin
    for (int j = 0; j < GROUPS; j++) begin
      logic [SUM_WIDTH-1:0] total;
      total = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        total = total + chunk_sum[j][c] + chunk_carry[j][c]
          + SUM_WIDTH'(chunk_spare[j][c][0]) + SUM_WIDTH'(chunk_spare[j][c][1]);
      end
      sum[j] <= live ? total : '0;
    end
  end

endmodule
