// One real lane of the piecewise-parabolic Farrow interpolator
//
// The lane takes the steered coefficients of one component at the issue edge
// and delivers the saturated output for the output register three edges later.
// We keep both multiply-adds in carry-save form across a register. V1*1024 +
// V2*M is reduced ahead of stage 5 and resolved ahead of stage 6, which also
// reduces W*M, t1*8192 and the constants in two halves. The last two adder
// levels, the final add and the saturation feed the output register.
module lobatse_farrow_lane (
  input  logic               stage4_clk,
  input  logic               stage5_clk,
  input  logic               stage6_clk,
  input  logic signed [10:0] v1,
  input  logic signed [9:0]  v2,
  input  logic signed [7:0]  t1,
  input  logic [9:0]         stage4_mu,
  input  logic [9:0]         stage5_mu,
  output logic [9:0]         result
);

  logic signed [10:0] sample_stage4_v1;
  logic signed [9:0]  sample_stage4_v2;
  logic signed [7:0]  sample_stage4_t1;

  always_ff @(posedge stage4_clk) begin
    sample_stage4_v1 <= v1;
    sample_stage4_v2 <= v2;
    sample_stage4_t1 <= t1;
  end

  // V1*1024 + V2*M as eleven rows
  //
  // Sign bits of the partial products are inverted and the correction
  // 2**21 + 2**19 + 2**9 is placed in free bits of the V1 row and of row 0,
  // so no sign extension and no constant row are needed.
  logic [10:0][21:0] v_rows;
  logic [21:0]       first_sum;
  logic [21:0]       first_carry;

  for (genvar i = 0; i < 10; i++) begin : first_product
    logic [9:0] bits;
    assign bits = {~(stage4_mu[i] & sample_stage4_v2[9]), {9{stage4_mu[i]}} & sample_stage4_v2[8:0]};
    if (i == 0) begin : with_constant
      assign v_rows[i] = {2'b00, 1'b1, 9'b0, bits};
    end else begin : plain
      assign v_rows[i] = 22'(bits) << i;
    end
  end

  assign v_rows[10] = {1'b1, ~sample_stage4_v1[10], sample_stage4_v1[9:0], 1'b1, 9'b0};

  lobatse_carry_save_tree #(
    .WIDTH (22),
    .ROWS  (11)
  ) u_first_tree (
    .rows  (v_rows),
    .sum   (first_sum),
    .carry (first_carry)
  );

  logic [21:0]       sample_stage5_sum;
  logic [21:0]       sample_stage5_carry;
  logic signed [7:0] sample_stage5_t1;

  always_ff @(posedge stage5_clk) begin
    sample_stage5_sum <= first_sum;
    sample_stage5_carry <= first_carry;
    sample_stage5_t1 <= sample_stage4_t1;
  end

  // W = (V1*1024 + V2*M) >>> 8, carry select
  //
  // We form the upper 14 bits for both carries out of the low byte while that
  // carry resolves, so the select replaces the last prefix levels.
  logic        low_byte_carry;
  logic [13:0] w_without_carry;
  logic [14:1] w_with_carry;
  logic [13:0] w;

  lobatse_prefix_adder #(
    .WIDTH (9),
    .LOW   (8)
  ) u_w_low (
    .a   ({1'b0, sample_stage5_sum[7:0]}),
    .b   ({1'b0, sample_stage5_carry[7:0]}),
    .sum (low_byte_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (14)
  ) u_w_plain (
    .a   (sample_stage5_sum[21:8]),
    .b   (sample_stage5_carry[21:8]),
    .sum (w_without_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (15),
    .LOW   (1)
  ) u_w_incremented (
    .a   ({sample_stage5_sum[21:8], 1'b1}),
    .b   ({sample_stage5_carry[21:8], 1'b1}),
    .sum (w_with_carry)
  );

  assign w = low_byte_carry ? w_with_carry : w_without_carry;

  // W*M rows, inverted sign bits, two halves
  //
  // The t1 row joins the low half and the constant row the high half, so
  // stage 6 holds only four rows and the last stage keeps two adder levels
  // ahead of the final add. The constant collects the sign corrections of the
  // ten W*M rows and of the t1 row together with the rounding half,
  // 2**22 + 2**21 + 2**20 + 2**13 + 2**10 modulo 2**24.
  localparam logic [23:0] SECOND_CONSTANT = 24'h702400;

  logic [9:0][23:0] second_rows;
  logic [5:0][23:0] low_rows;
  logic [5:0][23:0] high_rows;
  logic [23:0]      low_sum;
  logic [23:0]      low_carry;
  logic [23:0]      high_sum;
  logic [23:0]      high_carry;

  for (genvar i = 0; i < 10; i++) begin : second_product
    logic [13:0] bits;
    assign bits = {~(stage5_mu[i] & w[13]), {13{stage5_mu[i]}} & w[12:0]};
    assign second_rows[i] = 24'(bits) << i;
  end

  assign low_rows = {{3'b000, ~sample_stage5_t1[7], sample_stage5_t1[6:0], 13'b0}, second_rows[4:0]};
  assign high_rows = {SECOND_CONSTANT, second_rows[9:5]};

  lobatse_carry_save_tree #(
    .WIDTH (24),
    .ROWS  (6)
  ) u_low_tree (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  lobatse_carry_save_tree #(
    .WIDTH (24),
    .ROWS  (6)
  ) u_high_tree (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  logic [23:0] sample_stage6_low_sum;
  logic [23:0] sample_stage6_low_carry;
  logic [23:0] sample_stage6_high_sum;
  logic [23:0] sample_stage6_high_carry;

  always_ff @(posedge stage6_clk) begin
    sample_stage6_low_sum <= low_sum;
    sample_stage6_low_carry <= low_carry;
    sample_stage6_high_sum <= high_sum;
    sample_stage6_high_carry <= high_carry;
  end

  // Y + 1024 from four rows
  logic [3:0][23:0] y_rows;
  logic [23:0]      final_sum;
  logic [23:0]      final_carry;

  assign y_rows[0] = sample_stage6_low_sum;
  assign y_rows[1] = sample_stage6_low_carry;
  assign y_rows[2] = sample_stage6_high_sum;
  assign y_rows[3] = sample_stage6_high_carry;

  lobatse_carry_save_tree #(
    .WIDTH (24),
    .ROWS  (4)
  ) u_final_tree (
    .rows  (y_rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  // Final add and saturation to 10 bits, carry select
  //
  // Both saturated results of the upper 13 bits are ready when the carry out
  // of the 11 rounded-off bits arrives.
  function automatic logic [9:0] saturated(input logic [12:0] value);
    if (value[12:9] == {4{value[12]}}) begin
      saturated = value[9:0];
    end else if (value[12]) begin
      saturated = 10'h200;
    end else begin
      saturated = 10'h1ff;
    end
  endfunction

  logic        low_carry_out;
  logic [12:0] value_without_carry;
  logic [13:1] value_with_carry;

  lobatse_prefix_adder #(
    .WIDTH (12),
    .LOW   (11)
  ) u_y_low (
    .a   ({1'b0, final_sum[10:0]}),
    .b   ({1'b0, final_carry[10:0]}),
    .sum (low_carry_out)
  );

  lobatse_prefix_adder #(
    .WIDTH (13)
  ) u_y_plain (
    .a   (final_sum[23:11]),
    .b   (final_carry[23:11]),
    .sum (value_without_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (14),
    .LOW   (1)
  ) u_y_incremented (
    .a   ({final_sum[23:11], 1'b1}),
    .b   ({final_carry[23:11], 1'b1}),
    .sum (value_with_carry)
  );

  assign result = low_carry_out ? saturated(value_with_carry) : saturated(value_without_carry);

endmodule
