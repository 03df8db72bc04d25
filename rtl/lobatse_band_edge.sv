// Band-edge (Godard) timing error on our own output words.
// For the first BE_WIDTH / 2 samples of each polarization we take differences
// two samples apart, multiply neighbouring ones component by component and add
// the terms with alternating sign. The sum is rounded to 16 bits, multiplied by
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

  // Stage 2 products
  logic               stage2_clk;
  logic               band_edge_stage2_valid;
  logic signed [21:0] product [2][SAMPLES][2];
  logic signed [20:0] band_edge_stage2_product [2][SAMPLES][2];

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

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < SAMPLES; j++) begin
        for (int c = 0; c < 2; c++) begin
          product[p][j][c] = band_edge_stage1_difference[p][j + 1][c] * band_edge_stage1_difference[p][j][c];
        end
      end
    end
  end

  // Both operands lie within +-1023, so every product fits 21 bits
  always_ff @(posedge stage2_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < SAMPLES; j++) begin
        for (int c = 0; c < 2; c++) begin
          band_edge_stage2_product[p][j][c] <= product[p][j][c][20:0];
        end
      end
    end
  end

  // Stage 3 sum per polarization
  logic               stage3_clk;
  logic               band_edge_stage3_valid;
  logic signed [23:0] polarization_sum [2];
  logic signed [23:0] band_edge_stage3_sum [2];

  lobatse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (band_edge_stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      polarization_sum[p] = '0;
      for (int j = 0; j < SAMPLES; j++) begin
        for (int c = 0; c < 2; c++) begin
          if (j % 2 == 0) begin
            polarization_sum[p] = polarization_sum[p] + 24'(band_edge_stage2_product[p][j][c]);
          end else begin
            polarization_sum[p] = polarization_sum[p] - 24'(band_edge_stage2_product[p][j][c]);
          end
        end
      end
    end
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
  logic signed [24:0] band_edge_stage4_raw;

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
    band_edge_stage4_raw <= 25'(band_edge_stage3_sum[0]) + 25'(band_edge_stage3_sum[1]);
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
  // constant row.
  localparam logic [31:0] WEIGHT_CONSTANT = 32'h8001_2000;

  logic               stage6_clk;
  logic signed [15:0] weight;
  logic               weight_valid;
  logic [16:0][31:0]  weight_rows;
  logic [31:0]        weight_sum;
  logic [31:0]        weight_carry;
  logic               band_edge_stage6_valid;
  logic [31:0]        band_edge_stage6_sum;
  logic [31:0]        band_edge_stage6_carry;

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
    .ROWS  (17)
  ) u_weight_tree (
    .rows  (weight_rows),
    .sum   (weight_sum),
    .carry (weight_carry)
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
    band_edge_stage6_sum <= weight_sum;
    band_edge_stage6_carry <= weight_carry;
  end

  // Stage 7 resolve, round and saturate
  logic signed [17:0] weighted_rounded;
  logic signed [15:0] weighted_saturated;
  logic signed [15:0] band_edge_stage7_error;
  logic               band_edge_stage7_valid;

  assign weighted_rounded = 18'((band_edge_stage6_sum + band_edge_stage6_carry) >> 14);

  always_comb begin
    if (weighted_rounded > 18'sd32767) begin
      weighted_saturated = 16'sh7fff;
    end else if (weighted_rounded < -18'sd32768) begin
      weighted_saturated = 16'sh8000;
    end else begin
      weighted_saturated = weighted_rounded[15:0];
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
