// Blend of the two timing errors and the proportional-integral loop filter.
// The band-edge error read from the history travels beside the MM pipeline and
// meets e_mm at stage 6, where an invalid term becomes zero and the blend
// product is reduced to four carry-save rows. The blend resolves at stage 7,
// the gain products are kept in carry-save form at stage 8, so the integrator
// and the lock counter update at stage 9 and EPS follows at stage 10.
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
  // 2**31 + 2**16 - 2**29 + 2**13 in the constant row. The result is taken
  // from bits 29 to 14, so the rows are 30 bits wide and the constant is
  // 2**29 + 2**16 + 2**13. The rows go to two trees of four levels, and
  // stage 7 finishes the reduction.
  localparam logic [29:0] BLEND_CONSTANT = 30'h2001_2000;

  logic               stage6_clk;
  logic               blend_valid;
  logic signed [15:0] mm_term;
  logic signed [15:0] band_edge_term;
  logic signed [16:0] difference;
  logic [16:0][29:0]  blend_rows;
  logic [29:0]        blend_low_sum;
  logic [29:0]        blend_low_carry;
  logic [29:0]        blend_high_sum;
  logic [29:0]        blend_high_carry;
  logic               decision_stage6_valid;
  logic [29:0]        decision_stage6_low_sum;
  logic [29:0]        decision_stage6_low_carry;
  logic [29:0]        decision_stage6_high_sum;
  logic [29:0]        decision_stage6_high_carry;

  assign blend_valid = mm_valid | decision_stage5_band_edge_valid;
  assign mm_term = mm_valid ? mm_error : 16'sd0;
  assign band_edge_term = decision_stage5_band_edge_valid ? decision_stage5_band_edge : 16'sd0;

  // a - b is formed as ~(~a + b)
  logic [16:0]        difference_inverted;

  lobatse_prefix_adder #(
    .WIDTH (17)
  ) u_difference (
    .a   (~17'(mm_term)),
    .b   (17'(band_edge_term)),
    .sum (difference_inverted)
  );

  assign difference = ~difference_inverted;

  for (genvar i = 0; i < 15; i++) begin : blend_product
    logic [16:0] bits;
    assign bits = {~(blend_weight[i] & difference[16]), {16{blend_weight[i]}} & difference[15:0]};
    assign blend_rows[i] = 30'(bits) << i;
  end

  assign blend_rows[15] = {~band_edge_term[15], band_edge_term[14:0], 14'd0};
  assign blend_rows[16] = BLEND_CONSTANT;

  lobatse_carry_save_tree #(
    .WIDTH (30),
    .ROWS  (9)
  ) u_blend_low_tree (
    .rows  (blend_rows[8:0]),
    .sum   (blend_low_sum),
    .carry (blend_low_carry)
  );

  lobatse_carry_save_tree #(
    .WIDTH (30),
    .ROWS  (8)
  ) u_blend_high_tree (
    .rows  (blend_rows[16:9]),
    .sum   (blend_high_sum),
    .carry (blend_high_carry)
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
    decision_stage6_low_sum <= blend_low_sum;
    decision_stage6_low_carry <= blend_low_carry;
    decision_stage6_high_sum <= blend_high_sum;
    decision_stage6_high_carry <= blend_high_carry;
  end

  // Stage 7 blend resolved
  // The blend is a convex combination of two 16-bit values, so the rounded
  // result always fits 16 bits and needs no saturation.
  logic               stage7_clk;
  logic [3:0][29:0]   blend_final_rows;
  logic [29:0]        blend_final_sum;
  logic [29:0]        blend_final_carry;
  logic [29:14]       blend_total;
  logic               decision_stage7_valid;
  logic signed [15:0] decision_stage7_error;

  assign blend_final_rows = {decision_stage6_high_carry, decision_stage6_high_sum, decision_stage6_low_carry, decision_stage6_low_sum};

  lobatse_carry_save_tree #(
    .WIDTH (30),
    .ROWS  (4)
  ) u_blend_final_tree (
    .rows  (blend_final_rows),
    .sum   (blend_final_sum),
    .carry (blend_final_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (30),
    .LOW   (14)
  ) u_blend_adder (
    .a   (blend_final_sum),
    .b   (blend_final_carry),
    .sum (blend_total)
  );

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
    decision_stage7_error <= blend_total;
  end

  // Stage 8 gain products in carry-save form
  // The integral rows are one bit wider than the product, so that the
  // integrator sum at stage 9 comes out exact in 33 bits. The lock threshold
  // is compared at stage 9, so |e| travels along.
  logic               stage8_clk;
  logic [16:0][31:0]  proportional_rows;
  logic [16:0][32:0]  integral_rows;
  logic [31:0]        proportional_sum;
  logic [31:0]        proportional_carry;
  logic [32:0]        integral_sum;
  logic [32:0]        integral_carry;
  logic               error_negative;
  logic [16:0]        error_magnitude;
  logic               decision_stage8_valid;
  logic [16:0]        decision_stage8_magnitude;
  logic [31:0]        decision_stage8_proportional_sum;
  logic [31:0]        decision_stage8_proportional_carry;
  logic [32:0]        decision_stage8_integral_sum;
  logic [32:0]        decision_stage8_integral_carry;

  lobatse_partial_products #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_proportional_products (
    .a    (decision_stage7_error),
    .b    (kp),
    .rows (proportional_rows)
  );

  lobatse_carry_save_tree #(
    .WIDTH (32),
    .ROWS  (17)
  ) u_proportional_tree (
    .rows  (proportional_rows),
    .sum   (proportional_sum),
    .carry (proportional_carry)
  );

  lobatse_partial_products #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) u_integral_products (
    .a    (decision_stage7_error),
    .b    (ki),
    .rows (integral_rows)
  );

  lobatse_carry_save_tree #(
    .WIDTH (33),
    .ROWS  (17)
  ) u_integral_tree (
    .rows  (integral_rows),
    .sum   (integral_sum),
    .carry (integral_carry)
  );

  assign error_negative = decision_stage7_error[15];

  lobatse_prefix_adder #(
    .WIDTH (17)
  ) u_magnitude (
    .a   (17'(decision_stage7_error) ^ {17{error_negative}}),
    .b   (17'(error_negative)),
    .sum (error_magnitude)
  );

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
    decision_stage8_proportional_sum <= proportional_sum;
    decision_stage8_proportional_carry <= proportional_carry;
    decision_stage8_integral_sum <= integral_sum;
    decision_stage8_integral_carry <= integral_carry;
  end

  // Stage 9 integrator and lock
  // A preset from the register block wins over the update at the same edge.
  // |I| <= 2**31 and |e * ki| <= 2**30, so the 33-bit sum overflows the
  // 32-bit range exactly when its two top bits differ.
  logic               integrator_clk;
  logic               integrator_update;
  logic [2:0][32:0]   integrator_rows;
  logic [32:0]        integrator_row_sum;
  logic [32:0]        integrator_row_carry;
  logic [32:0]        integrator_next;
  logic signed [31:0] integral_saturated;
  logic [31:0]        proportional;
  logic [17:17]       threshold_difference;
  logic               below_threshold;
  logic signed [31:0] decision_stage9_integrator;
  logic signed [31:0] decision_stage9_proportional;
  logic [8:0]         decision_stage9_lock_count;

  assign integrator_update = decision_stage8_valid & loop_enable;
  assign integrator_rows = {33'(decision_stage9_integrator), decision_stage8_integral_carry, decision_stage8_integral_sum};

  lobatse_carry_save_tree #(
    .WIDTH (33),
    .ROWS  (3)
  ) u_integrator_tree (
    .rows  (integrator_rows),
    .sum   (integrator_row_sum),
    .carry (integrator_row_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (33)
  ) u_integrator_adder (
    .a   (integrator_row_sum),
    .b   (integrator_row_carry),
    .sum      (integrator_next)
  );

  always_comb begin
    if (!integrator_next[32] && integrator_next[31]) begin
      integral_saturated = 32'sh7fff_ffff;
    end else if (integrator_next[32] && !integrator_next[31]) begin
      integral_saturated = 32'sh8000_0000;
    end else begin
      integral_saturated = integrator_next[31:0];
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

  lobatse_prefix_adder #(
    .WIDTH (32)
  ) u_proportional_adder (
    .a   (decision_stage8_proportional_sum),
    .b   (decision_stage8_proportional_carry),
    .sum      (proportional)
  );

  // P is zero in every cycle without a valid error, so it runs on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage9_proportional <= '0;
    end else if (decision_stage8_valid) begin
      decision_stage9_proportional <= proportional;
    end else begin
      decision_stage9_proportional <= '0;
    end
  end

  // Lock count
  // ~|e| + threshold is negative exactly when |e| >= threshold
  lobatse_prefix_adder #(
    .WIDTH (18),
    .LOW   (17)
  ) u_threshold_compare (
    .a   (~18'(decision_stage8_magnitude)),
    .b   (18'(lock_threshold)),
    .sum (threshold_difference)
  );

  assign below_threshold = !threshold_difference[17];

  always_ff @(posedge clk) begin
    if (reset || !loop_enable) begin
      decision_stage9_lock_count <= '0;
    end else if (decision_stage8_valid && !below_threshold) begin
      decision_stage9_lock_count <= '0;
    end else if (decision_stage8_valid && decision_stage9_lock_count != 9'd256) begin
      decision_stage9_lock_count <= decision_stage9_lock_count + 9'd1;
    end
  end

  // Stage 10 EPS
  // The sum is in range when its bits 32 to 29 agree, apart from -2**29.
  // Bits 28 to 0 are added alone, and the range tests on the top four bits
  // are made for both values of their carry in, so that the carry only
  // selects. -2**29 is found from the operands, because a + b is zero in
  // its low bits exactly when every a ^ b bit equals the a | b bit below it.
  logic [29:0]        correction_low;
  logic [3:0]         proportional_top;
  logic [3:0]         integrator_top;
  logic [3:0]         top_plain;
  logic [3:0]         top_carried;
  logic [3:0]         correction_top;
  logic               correction_zero_low;
  logic               high_plain;
  logic               high_carried;
  logic               low_plain;
  logic               low_carried;
  logic               correction_high;
  logic               correction_below;
  logic signed [31:0] correction_clamped;
  logic signed [31:0] decision_stage10_eps;

  lobatse_prefix_adder #(
    .WIDTH (30)
  ) u_correction_adder (
    .a   ({1'b0, decision_stage9_proportional[28:0]}),
    .b   ({1'b0, decision_stage9_integrator[28:0]}),
    .sum      (correction_low)
  );

  assign proportional_top = {decision_stage9_proportional[31], decision_stage9_proportional[31:29]};
  assign integrator_top = {decision_stage9_integrator[31], decision_stage9_integrator[31:29]};
  assign top_plain = proportional_top + integrator_top;
  assign top_carried = proportional_top + integrator_top + 4'd1;

  assign high_plain = !top_plain[3] && (top_plain[2:0] != 3'b000);
  assign high_carried = !top_carried[3] && (top_carried[2:0] != 3'b000);
  assign low_plain = top_plain[3] && (top_plain[2:0] != 3'b111);
  assign low_carried = top_carried[3] && (top_carried[2:0] != 3'b111);

  assign correction_zero_low = (decision_stage9_proportional[28:0] ^ decision_stage9_integrator[28:0])
                               == {decision_stage9_proportional[27:0] | decision_stage9_integrator[27:0], 1'b0};

  assign correction_top = correction_low[29] ? top_carried : top_plain;
  assign correction_high = correction_low[29] ? high_carried : high_plain;
  assign correction_below = (correction_low[29] ? low_carried : low_plain) || (correction_top == 4'b1111 && correction_zero_low);

  always_comb begin
    if (correction_high) begin
      correction_clamped = 32'sd536870911;
    end else if (correction_below) begin
      correction_clamped = -32'sd536870911;
    end else begin
      correction_clamped = {correction_top[2:0], correction_low[28:0]};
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
