// Sample path of the lane: pin registers, mid-lane registers, the slice and the output registers.
module lane_samples
  import mactan_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [BLOCK_WIDTH-1:0]        in_data,
  input  logic                          in_valid,
  input  logic [GROUPS*CORRECTION_WIDTH-1:0] correction,
  output logic [BLOCK_WIDTH-1:0]        out_data,
  output logic                          out_valid,
  output logic                          advance,
  output logic                          sliced,
  output logic [DECISION_BITS-1:0]      decision_code,
  output logic [SYMBOLS-1:0]            error_negative
);

  logic                     block_clock;
  logic [BLOCK_WIDTH-1:0]   input_data;
  logic                     input_valid;
  logic [BLOCK_WIDTH-1:0]   middle_data;
  logic                     middle_valid;
  logic [BLOCK_WIDTH-1:0]   slice_data;
  logic [BLOCK_WIDTH-1:0]   corrected;
  logic [DECISION_BITS-1:0] slice_code;
  logic [SYMBOLS-1:0]       slice_error;

  // EDGE 1, SOUTH PINS
  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // EDGE 2, MIDDLE
  always_ff @(posedge clk) begin
    middle_data <= input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= input_valid;
    end
  end

  // A valid block in the middle registers is sliced at the closing edge.
  assign advance = middle_valid;

  // SLICER
  for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
    lane_slicer u_slicer (
      .sample         (middle_data[SAMPLE_WIDTH*k +: SAMPLE_WIDTH]),
      .correction     (correction[CORRECTION_WIDTH*(k/4) +: CORRECTION_WIDTH]),
      .corrected      (corrected[SAMPLE_WIDTH*k +: SAMPLE_WIDTH]),
      .decision_code  (slice_code[2*k +: 2]),
      .error_negative (slice_error[k])
    );
  end

  // EDGE 3, THE SLICE
  always_ff @(posedge clk) begin
    slice_data <= corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sliced <= 1'b0;
    end else begin
      sliced <= middle_valid;
    end
  end

  // Decisions and error signs stay until the next advance.
  clock_gate u_gate (
    .clk          (clk),
    .enable       (advance | ~rst_n),
    .test_enable  (scan_en),
    .gated_clock  (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      decision_code <= '0;
      error_negative <= '0;
    end else begin
      decision_code <= slice_code;
      error_negative <= slice_error;
    end
  end

  // EDGE 4, NORTH PINS
  always_ff @(posedge clk) begin
    out_data <= slice_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sliced;
    end
  end

endmodule
