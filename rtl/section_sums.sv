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
  // MULTIPLE_WIDTH bits. The terms of w_B[j] are compressed by full adders to
  // at most KEPT_ROWS carry-save rows at B - 5 and added at B - 4. Rows are
  // added modulo 2^SUM_WIDTH, which is exact since every w_B fits SUM_WIDTH
  // bits.
  localparam int MULTIPLE_WIDTH = TABLE_WIDTH + 3;
  localparam int KEPT_ROWS = 4;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int adders_before(int rows, int levels);
    int count;
    count = 0;
    for (int l = 0; l < levels; l++) begin
      count += rows_after(rows, l) / 3;
    end
    return count;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // GROUP SUMS
  // n = c0 + c1 + c2 + c3 - 6 with c the decision codes, decoded into a
  // one-hot magnitude 1 to 6 and a sign.
  function automatic logic [6:1] decode_magnitude(input logic [3:0] code_sum);
    case (code_sum)
      4'd0, 4'd12: return 6'b100000;
      4'd1, 4'd11: return 6'b010000;
      4'd2, 4'd10: return 6'b001000;
      4'd3, 4'd9: return 6'b000100;
      4'd4, 4'd8: return 6'b000010;
      4'd5, 4'd7: return 6'b000001;
      default: return '0;
    endcase
  endfunction

  logic [GROUPS-1:0][6:1] magnitude;
  logic [GROUPS-1:0] negative;

  for (genvar k = 0; k < GROUPS; k++) begin : g_input
    logic [3:0] code_sum;
    logic complete;
    assign code_sum = 4'(tap_code[2*(4*k+1)+:2]) + 4'(tap_code[2*(4*k+2)+:2])
      + 4'(tap_code[2*(4*k+3)+:2]) + 4'(tap_code[2*(4*k+4)+:2]);
    assign complete = &tap_written[4*k+1+:4];
    assign magnitude[k] = complete ? decode_magnitude(code_sum) : '0;
    assign negative[k] = complete && code_sum < 4'd6;
  end

  // A disabled section does not clear the first half. The second half
  // clears instead when the section was disabled at the previous advance.
  logic kept_live;

  always_ff @(posedge block_clock) begin
    kept_live <= live;
  end

  // MULTIPLES OF THE TABLE
  logic [GROUPS-1:0][6:1][MULTIPLE_WIDTH-1:0] multiple;

  for (genvar p = 0; p < GROUPS; p++) begin : g_multiple
    logic signed [MULTIPLE_WIDTH-1:0] single;
    logic signed [MULTIPLE_WIDTH-1:0] triple;
    if (p == 0) begin : g_gain
      assign single = MULTIPLE_WIDTH'($signed({table_gain, 1'b0}));
    end else begin : g_term
      assign single = MULTIPLE_WIDTH'($signed(term[p]));
    end
    assign triple = single + (single <<< 1);
    assign multiple[p][1] = single;
    assign multiple[p][2] = single <<< 1;
    assign multiple[p][3] = triple;
    assign multiple[p][4] = single <<< 2;
    assign multiple[p][5] = single + (single <<< 2);
    assign multiple[p][6] = triple <<< 1;
  end

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    localparam int TERMS = j + 1;
    localparam int LEVELS = levels_to(TERMS, KEPT_ROWS);
    localparam int ROWS = rows_after(TERMS, LEVELS);
    localparam int ROW_WIDTH = min_int(MULTIPLE_WIDTH + LEVELS, SUM_WIDTH);
    localparam int INJECTED = min_int(TERMS, adders_before(TERMS, LEVELS));
    localparam int SPARES = TERMS - INJECTED;

    // TERMS
    // A negative term is the inverted selection plus one. The ones ride in
    // the free low bit of each carry row and the rest as spare bits to B - 4.
    logic [TERMS-1:0][ROW_WIDTH-1:0] term_row;

    for (genvar k = 0; k <= j; k++) begin : g_term
      logic [MULTIPLE_WIDTH-1:0] selected;
      always_comb begin
        selected = '0;
        for (int m = 1; m <= 6; m++) begin
          selected = selected | (multiple[j-k][m] & {MULTIPLE_WIDTH{magnitude[k][m]}});
        end
      end
      assign term_row[k] = ROW_WIDTH'($signed(selected ^ {MULTIPLE_WIDTH{negative[k]}}));
    end

    // FIRST HALF, B - 5
    // Above the sign bit of its inputs each row of a full adder level holds
    // copies of one bit, so ROW_WIDTH bits keep every row exactly.
    logic [ROWS-1:0][ROW_WIDTH-1:0] first_rows;

    if (LEVELS == 0) begin : g_direct
      assign first_rows = term_row;
    end else begin : g_tree
      for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int INPUTS = rows_after(TERMS, l);
        localparam int TRIPLES = INPUTS / 3;
        localparam int OUTPUTS = rows_after(TERMS, l + 1);
        localparam int OFFSET = adders_before(TERMS, l);
        logic [INPUTS-1:0][ROW_WIDTH-1:0] rows_in;
        logic [OUTPUTS-1:0][ROW_WIDTH-1:0] rows_out;
        if (l == 0) begin : g_first
          assign rows_in = term_row;
        end else begin : g_next
          assign rows_in = g_level[l-1].rows_out;
        end
        for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
          logic [ROW_WIDTH-1:0] first;
          logic [ROW_WIDTH-1:0] second;
          logic [ROW_WIDTH-1:0] third;
          logic [ROW_WIDTH-2:0] majority;
          assign first = rows_in[3*t];
          assign second = rows_in[3*t+1];
          assign third = rows_in[3*t+2];
          assign majority = (first[ROW_WIDTH-2:0] & second[ROW_WIDTH-2:0])
            | (first[ROW_WIDTH-2:0] & third[ROW_WIDTH-2:0]) | (second[ROW_WIDTH-2:0] & third[ROW_WIDTH-2:0]);
          assign rows_out[2*t] = first ^ second ^ third;
          if (OFFSET + t < TERMS) begin : g_one
            assign rows_out[2*t+1] = {majority, negative[OFFSET+t]};
          end else begin : g_zero
            assign rows_out[2*t+1] = {majority, 1'b0};
          end
        end
        for (genvar r = 3 * TRIPLES; r < INPUTS; r++) begin : g_pass
          assign rows_out[r-TRIPLES] = rows_in[r];
        end
      end
      assign first_rows = g_level[LEVELS-1].rows_out;
    end

    logic [ROWS-1:0][ROW_WIDTH-1:0] kept_rows;
    logic [SPARES-1:0] kept_spares;

    always_ff @(posedge block_clock) begin
      kept_rows <= first_rows;
      kept_spares <= negative[INJECTED+:SPARES];
    end

    // SECOND HALF, B - 4
    logic [SUM_WIDTH-1:0] total;
    logic [SUM_WIDTH-1:0] kept_total;

    always_comb begin
      total = '0;
      for (int r = 0; r < ROWS; r++) begin
        total = total + SUM_WIDTH'($signed(kept_rows[r]));
      end
      for (int s = 0; s < SPARES; s++) begin
        total = total + SUM_WIDTH'(kept_spares[s]);
      end
    end

    always_ff @(posedge block_clock) begin
      kept_total <= live && kept_live ? total : '0;
    end

    assign sum[j] = kept_total;
  end

endmodule
