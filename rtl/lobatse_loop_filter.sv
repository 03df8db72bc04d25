// Blend of the two timing errors and the proportional-integral loop filter.
// The band-edge error read from the history travels beside the MM pipeline and
// meets e_mm at stage 6, where an invalid term becomes zero and the blend
// product is formed in carry-save form. The blend resolves at stage 7 and the
// gains at stage 8, so the integrator and the lock counter update at stage 9
// and EPS follows at stage 10.
module lobatse_loop_filter (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [16:0]        history_band_edge,
  input  logic               history_fresh,
  input  logic signed [15:0] mm_error,
  input  logic               mm_valid,
  input  logic               loop_enable,
  input  logic signed [15:0] kp,
  input  logic signed [15:0] ki,
  input  logic [14:0]        blend_weight,
  input  logic [15:0]        lock_threshold,
  input  logic               freq_preset,
  input  logic signed [31:0] freq_preset_value,
  output logic signed [31:0] eps,
  output logic signed [31:0] integrator,
  output logic               lock
);

  // Band-edge error beside the MM stages 2 to 5
  logic               read_band_edge_valid;

  assign read_band_edge_valid = history_band_edge[16] & history_fresh;

  logic               stage2_clk;
  logic               decision_stage2_band_edge_valid;
  logic signed [15:0] decision_stage2_band_edge;

  lobatse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (read_band_edge_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage2_band_edge_valid <= 1'b0;
    end else begin
      decision_stage2_band_edge_valid <= read_band_edge_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    decision_stage2_band_edge <= history_band_edge[15:0];
  end

  logic               stage3_clk;
  logic               decision_stage3_band_edge_valid;
  logic signed [15:0] decision_stage3_band_edge;

  lobatse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (decision_stage2_band_edge_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage3_band_edge_valid <= 1'b0;
    end else begin
      decision_stage3_band_edge_valid <= decision_stage2_band_edge_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    decision_stage3_band_edge <= decision_stage2_band_edge;
  end

  logic               stage4_clk;
  logic               decision_stage4_band_edge_valid;
  logic signed [15:0] decision_stage4_band_edge;

  lobatse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (decision_stage3_band_edge_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage4_band_edge_valid <= 1'b0;
    end else begin
      decision_stage4_band_edge_valid <= decision_stage3_band_edge_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    decision_stage4_band_edge <= decision_stage3_band_edge;
  end

  logic               stage5_clk;
  logic               decision_stage5_band_edge_valid;
  logic signed [15:0] decision_stage5_band_edge;

  lobatse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (decision_stage4_band_edge_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage5_band_edge_valid <= 1'b0;
    end else begin
      decision_stage5_band_edge_valid <= decision_stage4_band_edge_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    decision_stage5_band_edge <= decision_stage4_band_edge;
  end

  // Stage 6 blend in carry-save form
  //
  // wb * e_mm + (16384 - wb) * e_be is rewritten as 16384 * e_be + wb * (e_mm - e_be)
  // to use one multiplier. The sign bits of the wb rows and of the e_be row are
  // inverted, and their corrections together with the rounding half come to
  // 2**31 + 2**16 - 2**29 + 2**13 modulo 2**32 in the constant row.
  localparam logic [31:0] BLEND_CONSTANT = 32'h6001_2000;

  logic               stage6_clk;
  logic               blend_valid;
  logic signed [15:0] mm_term;
  logic signed [15:0] band_edge_term;
  logic signed [16:0] difference;
  logic [16:0][31:0]  blend_rows;
  logic [31:0]        blend_sum;
  logic [31:0]        blend_carry;
  logic               decision_stage6_valid;
  logic [31:0]        decision_stage6_sum;
  logic [31:0]        decision_stage6_carry;

  assign blend_valid = mm_valid | decision_stage5_band_edge_valid;
  assign mm_term = mm_valid ? mm_error : 16'sd0;
  assign band_edge_term = decision_stage5_band_edge_valid ? decision_stage5_band_edge : 16'sd0;
  assign difference = 17'(mm_term) - 17'(band_edge_term);

  for (genvar i = 0; i < 15; i++) begin : blend_product
    logic [16:0] bits;
    assign bits = {~(blend_weight[i] & difference[16]), {16{blend_weight[i]}} & difference[15:0]};
    assign blend_rows[i] = 32'(bits) << i;
  end

  assign blend_rows[15] = {2'b00, ~band_edge_term[15], band_edge_term[14:0], 14'd0};
  assign blend_rows[16] = BLEND_CONSTANT;

  lobatse_carry_save_tree #(
    .WIDTH (32),
    .ROWS  (17)
  ) u_blend_tree (
    .rows  (blend_rows),
    .sum   (blend_sum),
    .carry (blend_carry)
  );

  lobatse_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (blend_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage6_valid <= 1'b0;
    end else begin
      decision_stage6_valid <= blend_valid;
    end
  end

  always_ff @(posedge stage6_clk) begin
    decision_stage6_sum <= blend_sum;
    decision_stage6_carry <= blend_carry;
  end

  // Stage 7 blend resolved
  // The blend is a convex combination of two 16-bit values, so the rounded
  // result always fits 16 bits and needs no saturation.
  logic               stage7_clk;
  logic signed [15:0] blend_rounded;
  logic               decision_stage7_valid;
  logic signed [15:0] decision_stage7_error;

  assign blend_rounded = 16'((decision_stage6_sum + decision_stage6_carry) >> 14);

  lobatse_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (decision_stage6_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage7_valid <= 1'b0;
    end else begin
      decision_stage7_valid <= decision_stage6_valid;
    end
  end

  always_ff @(posedge stage7_clk) begin
    decision_stage7_error <= blend_rounded;
  end

  // Stage 8 gain partial products
  // Each gain is split into a signed upper byte and an unsigned lower byte, so
  // the full products are only summed at stage 9 next to the integrator. The
  // lock threshold is compared at stage 9 as well, so |e| travels along.
  logic               stage8_clk;
  logic signed [23:0] proportional_high;
  logic signed [23:0] proportional_low;
  logic signed [23:0] integral_high;
  logic signed [23:0] integral_low;
  logic [16:0]        error_magnitude;
  logic               decision_stage8_valid;
  logic [16:0]        decision_stage8_magnitude;
  logic signed [23:0] decision_stage8_proportional_high;
  logic signed [23:0] decision_stage8_proportional_low;
  logic signed [23:0] decision_stage8_integral_high;
  logic signed [23:0] decision_stage8_integral_low;

  assign proportional_high = decision_stage7_error * $signed(kp[15:8]);
  assign proportional_low = decision_stage7_error * $signed({1'b0, kp[7:0]});
  assign integral_high = decision_stage7_error * $signed(ki[15:8]);
  assign integral_low = decision_stage7_error * $signed({1'b0, ki[7:0]});
  assign error_magnitude = decision_stage7_error < 0 ? -17'(decision_stage7_error) : 17'(decision_stage7_error);

  lobatse_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (decision_stage7_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage8_valid <= 1'b0;
    end else begin
      decision_stage8_valid <= decision_stage7_valid;
    end
  end

  always_ff @(posedge stage8_clk) begin
    decision_stage8_magnitude <= error_magnitude;
    decision_stage8_proportional_high <= proportional_high;
    decision_stage8_proportional_low <= proportional_low;
    decision_stage8_integral_high <= integral_high;
    decision_stage8_integral_low <= integral_low;
  end

  // Stage 9 integrator and lock
  // A preset from the register block wins over the update at the same edge.
  logic               integrator_clk;
  logic               integrator_update;
  logic signed [31:0] integral_step;
  logic signed [32:0] integral_sum;
  logic signed [31:0] integral_saturated;
  logic signed [31:0] decision_stage9_integrator;
  logic signed [31:0] decision_stage9_proportional;
  logic [8:0]         decision_stage9_lock_count;

  assign integrator_update = decision_stage8_valid & loop_enable;
  assign integral_step = (32'(decision_stage8_integral_high) <<< 8) + 32'(decision_stage8_integral_low);
  assign integral_sum = 33'(decision_stage9_integrator) + 33'(integral_step);

  always_comb begin
    if (integral_sum > 33'sh0_7fff_ffff) begin
      integral_saturated = 32'sh7fff_ffff;
    end else if (integral_sum < -33'sh0_8000_0000) begin
      integral_saturated = 32'sh8000_0000;
    end else begin
      integral_saturated = integral_sum[31:0];
    end
  end

  lobatse_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (integrator_update | freq_preset | reset),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (reset) begin
      decision_stage9_integrator <= '0;
    end else if (freq_preset) begin
      decision_stage9_integrator <= freq_preset_value;
    end else begin
      decision_stage9_integrator <= integral_saturated;
    end
  end

  // P is zero in every cycle without a valid error, so it runs on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage9_proportional <= '0;
    end else if (decision_stage8_valid) begin
      decision_stage9_proportional <= (32'(decision_stage8_proportional_high) <<< 8) + 32'(decision_stage8_proportional_low);
    end else begin
      decision_stage9_proportional <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !loop_enable) begin
      decision_stage9_lock_count <= '0;
    end else if (decision_stage8_valid && decision_stage8_magnitude >= {1'b0, lock_threshold}) begin
      decision_stage9_lock_count <= '0;
    end else if (decision_stage8_valid && decision_stage9_lock_count != 9'd256) begin
      decision_stage9_lock_count <= decision_stage9_lock_count + 9'd1;
    end
  end

  // Stage 10 EPS
  logic signed [32:0] correction_sum;
  logic signed [31:0] correction_clamped;
  logic signed [31:0] decision_stage10_eps;

  assign correction_sum = 33'(decision_stage9_proportional) + 33'(decision_stage9_integrator);

  always_comb begin
    if (correction_sum > 33'sd536870911) begin
      correction_clamped = 32'sd536870911;
    end else if (correction_sum < -33'sd536870911) begin
      correction_clamped = -32'sd536870911;
    end else begin
      correction_clamped = correction_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !loop_enable) begin
      decision_stage10_eps <= '0;
    end else begin
      decision_stage10_eps <= correction_clamped;
    end
  end

  assign eps = decision_stage10_eps;
  assign integrator = decision_stage9_integrator;
  assign lock = decision_stage9_lock_count == 9'd256;

endmodule
