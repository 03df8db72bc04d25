// Band-edge (Godard) timing error on our own output words.
// For the first BE_WIDTH / 2 samples of each polarization we take differences
// two samples apart, multiply neighbouring ones component by component and add
// the terms with alternating sign, keeping the products in carry-save form
// until the polarization sums. The sum is rounded to 16 bits, multiplied by
// the weight of the selected shaping rate in carry-save form six edges after
// the word entered out_data, and resolved one edge later. The error is valid
// only behind a word of the previous cycle.
module lobatse_band_edge #(
  parameter int BE_WIDTH = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                out_valid,
  input  logic [159:0]        out_data,
  input  logic [3:0]          rate_select,
  input  logic [255:0]        weight_table,
  output logic signed [15:0]  error,
  output logic                error_valid
);

  localparam int SAMPLES = BE_WIDTH / 2;

  // Current word and the tail of the previous one
  logic signed [9:0]  current_sample [2][4][2];
  logic signed [9:0]  extended_sample [2][7][2];
  logic signed [10:0] difference [2][SAMPLES + 1][2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 2; c++) begin
          current_sample[p][j][c] = out_data[20 * (4 * p + j) + 10 * c +: 10];
        end
      end
    end
  end

  // Stage 1 differences
  logic               stage1_clk;
  logic               band_edge_stage1_word;
  logic               band_edge_stage1_valid;
  logic signed [9:0]  band_edge_stage1_tail [2][3][2];
  logic signed [10:0] band_edge_stage1_difference [2][SAMPLES + 1][2];

  lobatse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (out_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        for (int m = 0; m < 3; m++) begin
          extended_sample[p][m][c] = band_edge_stage1_tail[p][m][c];
        end
        for (int m = 3; m < 7; m++) begin
          extended_sample[p][m][c] = current_sample[p][m - 3][c];
        end
        for (int i = 0; i <= SAMPLES; i++) begin
          difference[p][i][c] = 11'(extended_sample[p][i + 2][c]) - 11'(extended_sample[p][i][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage1_word <= 1'b0;
      band_edge_stage1_valid <= 1'b0;
    end else begin
      band_edge_stage1_word <= out_valid;
      band_edge_stage1_valid <= out_valid & band_edge_stage1_word;
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        for (int m = 0; m < 3; m++) begin
          band_edge_stage1_tail[p][m][c] <= current_sample[p][m + 1][c];
        end
        for (int i = 0; i <= SAMPLES; i++) begin
          band_edge_stage1_difference[p][i][c] <= difference[p][i][c];
        end
      end
    end
  end

  // Stage 2 products in carry-save form
  // Both operands lie within +-1023, so every product fits 21 bits, and the
  // rows are reduced at the 24 bits of the polarization sum.
  logic               stage2_clk;
  logic               band_edge_stage2_valid;
  logic [23:0]        band_edge_stage2_product_sum [2][SAMPLES][2];
  logic [23:0]        band_edge_stage2_product_carry [2][SAMPLES][2];

  lobatse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (band_edge_stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage2_valid <= 1'b0;
    end else begin
      band_edge_stage2_valid <= band_edge_stage1_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : product_polarization
    for (genvar j = 0; j < SAMPLES; j++) begin : product_sample
      for (genvar c = 0; c < 2; c++) begin : product_component
        logic [11:0][23:0] rows;
        logic [23:0]       sum;
        logic [23:0]       carry;

        lobatse_partial_products #(
          .A_WIDTH (11),
          .B_WIDTH (11),
          .WIDTH   (24)
        ) u_products (
          .a    (band_edge_stage1_difference[p][j + 1][c]),
          .b    (band_edge_stage1_difference[p][j][c]),
          .rows (rows)
        );

        lobatse_carry_save_tree #(
          .WIDTH (24),
          .ROWS  (12)
        ) u_tree (
          .rows  (rows),
          .sum   (sum),
          .carry (carry)
        );

        always_ff @(posedge stage2_clk) begin
          band_edge_stage2_product_sum[p][j][c] <= sum;
          band_edge_stage2_product_carry[p][j][c] <= carry;
        end
      end
    end
  end

  // Stage 3 sum per polarization
  // Odd terms are subtracted as inverted rows, and the ones that complete
  // their negation go into the last row.
  localparam int NEGATED_ROWS = 4 * (SAMPLES / 2);
  localparam int SUM_ROWS = 4 * SAMPLES + 1;

  logic               stage3_clk;
  logic               band_edge_stage3_valid;
  logic [23:0]        polarization_sum [2];
  logic signed [23:0] band_edge_stage3_sum [2];

  lobatse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (band_edge_stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : sum_polarization
    logic [SUM_ROWS-1:0][23:0] rows;
    logic [23:0]               sum;
    logic [23:0]               carry;

    for (genvar j = 0; j < SAMPLES; j++) begin : term
      for (genvar c = 0; c < 2; c++) begin : component
        if (j % 2 == 0) begin : added
          assign rows[4 * j + 2 * c] = band_edge_stage2_product_sum[p][j][c];
          assign rows[4 * j + 2 * c + 1] = band_edge_stage2_product_carry[p][j][c];
        end else begin : subtracted
          assign rows[4 * j + 2 * c] = ~band_edge_stage2_product_sum[p][j][c];
          assign rows[4 * j + 2 * c + 1] = ~band_edge_stage2_product_carry[p][j][c];
        end
      end
    end

    assign rows[SUM_ROWS - 1] = 24'(NEGATED_ROWS);

    lobatse_carry_save_tree #(
      .WIDTH (24),
      .ROWS  (SUM_ROWS)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    lobatse_prefix_adder #(
      .WIDTH (24)
    ) u_adder (
      .a   (sum),
      .b   (carry),
      .sum      (polarization_sum[p])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage3_valid <= 1'b0;
    end else begin
      band_edge_stage3_valid <= band_edge_stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    band_edge_stage3_sum[0] <= polarization_sum[0];
    band_edge_stage3_sum[1] <= polarization_sum[1];
  end

  // Stage 4 both polarizations
  logic               stage4_clk;
  logic               band_edge_stage4_valid;
  logic [24:0]        raw_sum;
  logic signed [24:0] band_edge_stage4_raw;

  lobatse_prefix_adder #(
    .WIDTH (25)
  ) u_raw_adder (
    .a   (25'(band_edge_stage3_sum[0])),
    .b   (25'(band_edge_stage3_sum[1])),
    .sum      (raw_sum)
  );

  lobatse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (band_edge_stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage4_valid <= 1'b0;
    end else begin
      band_edge_stage4_valid <= band_edge_stage3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    band_edge_stage4_raw <= raw_sum;
  end

  // Stage 5 rounding
  logic               stage5_clk;
  logic               band_edge_stage5_valid;
  logic signed [15:0] band_edge_stage5_scaled;

  lobatse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (band_edge_stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage5_valid <= 1'b0;
    end else begin
      band_edge_stage5_valid <= band_edge_stage4_valid;
    end
  end

  // The raw sum stays below 16 * 1023 * 1023 in magnitude, so after the
  // rounding shift it always fits 16 bits and the saturation is left out.
  always_ff @(posedge stage5_clk) begin
    band_edge_stage5_scaled <= 16'((band_edge_stage4_raw + 25'sd512) >>> 10);
  end

  // Stage 6 shaping-rate weight in carry-save form
  //
  // The rows are Baugh-Wooley partial products. Their sign corrections and the
  // rounding half add up to 2**31 + 2**16 + 2**13 modulo 2**32, which is the
  // constant row. The rows go to two trees of four levels, and stage 7
  // finishes the reduction.
  localparam logic [31:0] WEIGHT_CONSTANT = 32'h8001_2000;

  logic               stage6_clk;
  logic signed [15:0] weight;
  logic               weight_valid;
  logic [16:0][31:0]  weight_rows;
  logic [31:0]        weight_low_sum;
  logic [31:0]        weight_low_carry;
  logic [31:0]        weight_high_sum;
  logic [31:0]        weight_high_carry;
  logic               band_edge_stage6_valid;
  logic [31:0]        band_edge_stage6_low_sum;
  logic [31:0]        band_edge_stage6_low_carry;
  logic [31:0]        band_edge_stage6_high_sum;
  logic [31:0]        band_edge_stage6_high_carry;

  assign weight = weight_table[16 * rate_select +: 16];
  assign weight_valid = band_edge_stage5_valid & (weight != 16'sd0);

  for (genvar i = 0; i < 15; i++) begin : weight_product
    logic [15:0] bits;
    assign bits = {~(weight[i] & band_edge_stage5_scaled[15]), {15{weight[i]}} & band_edge_stage5_scaled[14:0]};
    assign weight_rows[i] = 32'(bits) << i;
  end

  assign weight_rows[15] = {1'b0, weight[15] & band_edge_stage5_scaled[15], ~({15{weight[15]}} & band_edge_stage5_scaled[14:0]), 15'd0};
  assign weight_rows[16] = WEIGHT_CONSTANT;

  lobatse_carry_save_tree #(
    .WIDTH (32),
    .ROWS  (9)
  ) u_weight_low_tree (
    .rows  (weight_rows[8:0]),
    .sum   (weight_low_sum),
    .carry (weight_low_carry)
  );

  lobatse_carry_save_tree #(
    .WIDTH (32),
    .ROWS  (8)
  ) u_weight_high_tree (
    .rows  (weight_rows[16:9]),
    .sum   (weight_high_sum),
    .carry (weight_high_carry)
  );

  lobatse_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (weight_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage6_valid <= 1'b0;
    end else begin
      band_edge_stage6_valid <= weight_valid;
    end
  end

  always_ff @(posedge stage6_clk) begin
    band_edge_stage6_low_sum <= weight_low_sum;
    band_edge_stage6_low_carry <= weight_low_carry;
    band_edge_stage6_high_sum <= weight_high_sum;
    band_edge_stage6_high_carry <= weight_high_carry;
  end

  // Stage 7 resolve, round and saturate
  // The product fits 32 bits, so the rounded value is in range exactly when
  // bits 31 to 29 of the total agree.
  logic [3:0][31:0]   weighted_rows;
  logic [31:0]        weighted_sum;
  logic [31:0]        weighted_carry;
  logic [31:14]       weighted_total;
  logic signed [15:0] weighted_saturated;
  logic signed [15:0] band_edge_stage7_error;
  logic               band_edge_stage7_valid;

  assign weighted_rows = {band_edge_stage6_high_carry, band_edge_stage6_high_sum, band_edge_stage6_low_carry, band_edge_stage6_low_sum};

  lobatse_carry_save_tree #(
    .WIDTH (32),
    .ROWS  (4)
  ) u_weighted_tree (
    .rows  (weighted_rows),
    .sum   (weighted_sum),
    .carry (weighted_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (32),
    .LOW   (14)
  ) u_weighted_adder (
    .a   (weighted_sum),
    .b   (weighted_carry),
    .sum      (weighted_total)
  );

  always_comb begin
    if (!weighted_total[31] && weighted_total[30:29] != 2'b00) begin
      weighted_saturated = 16'sh7fff;
    end else if (weighted_total[31] && weighted_total[30:29] != 2'b11) begin
      weighted_saturated = 16'sh8000;
    end else begin
      weighted_saturated = weighted_total[29:14];
    end
  end

  // The error register is all zero without a valid error, so it runs on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      band_edge_stage7_error <= '0;
      band_edge_stage7_valid <= 1'b0;
    end else begin
      band_edge_stage7_error <= band_edge_stage6_valid ? weighted_saturated : 16'sd0;
      band_edge_stage7_valid <= band_edge_stage6_valid;
    end
  end

  assign error = band_edge_stage7_error;
  assign error_valid = band_edge_stage7_valid;

endmodule
