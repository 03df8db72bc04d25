// Mueller-Muller timing error on the returned equalizer symbols.
// The decisions come from the dec port or from our own slicer and meet the
// history word one edge after it is read. Per polarization we form the timing
// sum U and the carrier sum C over the two symbols of the cycle and the last
// symbol of the cycle before. Both are kept in carry-save form at stage 3. C
// feeds a leaky carrier-phase reference R, and the signs of R rotate U back to
// the real axis before both polarizations add.
module lobatse_mueller_muller (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               dec_valid,
  input  logic [23:0]        dec_data,
  input  logic               decision_source,
  input  logic [52:0]        history_x,
  input  logic [51:0]        history_y,
  input  logic               history_fresh,
  output logic signed [15:0] error,
  output logic               error_valid
);

  // Level code to amplitude 2 * L - 7
  function automatic logic signed [3:0] amplitude(input logic [2:0] level);
    amplitude = {~level[2], level[1:0], 1'b1};
  endfunction

  // Stage 0 dec port register
  logic        decision_stage0_valid;
  logic [23:0] decision_stage0_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage0_valid <= 1'b0;
      decision_stage0_data <= '0;
    end else begin
      decision_stage0_valid <= dec_valid;
      decision_stage0_data <= dec_valid ? dec_data : 24'd0;
    end
  end

  // Stage 1 decisions wait for the read
  logic        stage1_clk;
  logic        decision_stage1_valid;
  logic [23:0] decision_stage1_data;

  lobatse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (decision_stage0_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage1_valid <= 1'b0;
    end else begin
      decision_stage1_valid <= decision_stage0_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    decision_stage1_data <= decision_stage0_data;
  end

  // Stage 2 decision select
  // The steps y1 - y-1 and d-1 - d1 are formed ahead of the register, which
  // leaves stage 3 to the products.
  logic        stored_valid;
  logic [23:0] selected_decision;
  logic        selected_valid;
  logic        cycle_valid;
  logic [19:0] read_symbol [2][2];
  logic [5:0]  read_decision [2][2];
  logic [4:0]  decision_step_real [2];
  logic [4:0]  decision_step_imag [2];
  logic [4:0]  decision_step_imag_negated [2];
  logic        stage2_clk;
  logic        decision_stage2_part;
  logic        decision_stage2_valid;
  logic [19:0] decision_stage2_symbol [2][2];
  logic [5:0]  decision_stage2_decision [2][2];
  logic [10:0] decision_stage2_symbol_step_real [2];
  logic [10:0] decision_stage2_symbol_step_imag [2];
  logic [4:0]  decision_stage2_decision_step_real [2];
  logic [4:0]  decision_stage2_decision_step_imag [2];
  logic [4:0]  decision_stage2_decision_step_imag_negated [2];

  assign stored_valid = history_x[52];
  assign selected_decision = decision_source ? {history_y[51:40], history_x[51:40]} : decision_stage1_data;
  assign selected_valid = decision_source ? stored_valid : decision_stage1_valid;
  assign cycle_valid = stored_valid & selected_valid;

  assign read_symbol[0][0] = history_x[19:0];
  assign read_symbol[0][1] = history_x[39:20];
  assign read_symbol[1][0] = history_y[19:0];
  assign read_symbol[1][1] = history_y[39:20];
  assign read_decision[0][0] = selected_decision[5:0];
  assign read_decision[0][1] = selected_decision[11:6];
  assign read_decision[1][0] = selected_decision[17:12];
  assign read_decision[1][1] = selected_decision[23:18];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      decision_step_real[p] = 5'(amplitude(decision_stage2_decision[p][1][2:0])) - 5'(amplitude(read_decision[p][1][2:0]));
      decision_step_imag[p] = 5'(amplitude(decision_stage2_decision[p][1][5:3])) - 5'(amplitude(read_decision[p][1][5:3]));
      decision_step_imag_negated[p] = 5'(amplitude(read_decision[p][1][5:3])) - 5'(amplitude(decision_stage2_decision[p][1][5:3]));
    end
  end

  // Read data leaves the macro about 230 ps into the cycle, so the symbol
  // steps use prefix adders, with a - b formed as ~(~a + b).
  logic [10:0] symbol_step_real [2];
  logic [10:0] symbol_step_imag [2];

  for (genvar p = 0; p < 2; p++) begin : symbol_step
    logic [10:0] real_inverted;
    logic [10:0] imag_inverted;

    lobatse_prefix_adder #(.WIDTH(11)) u_real_adder (
      .a   (~11'($signed(read_symbol[p][1][9:0]))),
      .b   (11'($signed(decision_stage2_symbol[p][1][9:0]))),
      .sum (real_inverted)
    );

    lobatse_prefix_adder #(.WIDTH(11)) u_imag_adder (
      .a   (~11'($signed(read_symbol[p][1][19:10]))),
      .b   (11'($signed(decision_stage2_symbol[p][1][19:10]))),
      .sum (imag_inverted)
    );

    assign symbol_step_real[p] = ~real_inverted;
    assign symbol_step_imag[p] = ~imag_inverted;
  end

  lobatse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (cycle_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // A cycle also needs the cycle before it, but not that cycle's freshness
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage2_part <= 1'b0;
      decision_stage2_valid <= 1'b0;
    end else begin
      decision_stage2_part <= cycle_valid;
      decision_stage2_valid <= cycle_valid & decision_stage2_part & history_fresh;
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        decision_stage2_symbol[p][k] <= read_symbol[p][k];
        decision_stage2_decision[p][k] <= read_decision[p][k];
      end
      decision_stage2_symbol_step_real[p] <= symbol_step_real[p];
      decision_stage2_symbol_step_imag[p] <= symbol_step_imag[p];
      decision_stage2_decision_step_real[p] <= decision_step_real[p];
      decision_stage2_decision_step_imag[p] <= decision_step_imag[p];
      decision_stage2_decision_step_imag_negated[p] <= decision_step_imag_negated[p];
    end
  end

  // Stage 3 timing and carrier sums in carry-save form
  // U = y0 d-1* - y-1 d0* + y1 d0* - y0 d1* is formed as y0 (d-1 - d1)* + (y1 - y-1) d0*,
  // which needs two complex products instead of four. A negated amplitude is
  // the amplitude of the inverted level, so the imaginary parts need no
  // subtraction. C is reduced at 21 bits, so that its rows add straight into R.
  logic               stage3_clk;
  logic               decision_stage3_valid;
  logic [15:0]        decision_stage3_timing_real_sum [2];
  logic [15:0]        decision_stage3_timing_real_carry [2];
  logic [15:0]        decision_stage3_timing_imag_sum [2];
  logic [15:0]        decision_stage3_timing_imag_carry [2];
  logic [20:0]        decision_stage3_carrier_real_sum [2];
  logic [20:0]        decision_stage3_carrier_real_carry [2];
  logic [20:0]        decision_stage3_carrier_imag_sum [2];
  logic [20:0]        decision_stage3_carrier_imag_carry [2];

  lobatse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (decision_stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : polarization
    logic signed [9:0]  y0_real;
    logic signed [9:0]  y0_imag;
    logic signed [9:0]  y1_real;
    logic signed [9:0]  y1_imag;
    logic signed [3:0]  d0_real;
    logic signed [3:0]  d0_imag;
    logic signed [3:0]  d0_imag_negated;
    logic signed [3:0]  d1_real;
    logic signed [3:0]  d1_imag;
    logic signed [3:0]  d1_imag_negated;

    assign y0_real = decision_stage2_symbol[p][0][9:0];
    assign y0_imag = decision_stage2_symbol[p][0][19:10];
    assign y1_real = decision_stage2_symbol[p][1][9:0];
    assign y1_imag = decision_stage2_symbol[p][1][19:10];
    assign d0_real = amplitude(decision_stage2_decision[p][0][2:0]);
    assign d0_imag = amplitude(decision_stage2_decision[p][0][5:3]);
    assign d0_imag_negated = amplitude(~decision_stage2_decision[p][0][5:3]);
    assign d1_real = amplitude(decision_stage2_decision[p][1][2:0]);
    assign d1_imag = amplitude(decision_stage2_decision[p][1][5:3]);
    assign d1_imag_negated = amplitude(~decision_stage2_decision[p][1][5:3]);

    // Timing products
    logic [5:0][15:0] timing_real_a;
    logic [5:0][15:0] timing_real_b;
    logic [4:0][15:0] timing_real_c;
    logic [4:0][15:0] timing_real_d;
    logic [5:0][15:0] timing_imag_a;
    logic [5:0][15:0] timing_imag_b;
    logic [4:0][15:0] timing_imag_c;
    logic [4:0][15:0] timing_imag_d;

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(5), .WIDTH(16)) u_timing_real_a (
      .a    (y0_real),
      .b    (decision_stage2_decision_step_real[p]),
      .rows (timing_real_a)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(5), .WIDTH(16)) u_timing_real_b (
      .a    (y0_imag),
      .b    (decision_stage2_decision_step_imag[p]),
      .rows (timing_real_b)
    );

    lobatse_partial_products #(.A_WIDTH(11), .B_WIDTH(4), .WIDTH(16)) u_timing_real_c (
      .a    (decision_stage2_symbol_step_real[p]),
      .b    (d0_real),
      .rows (timing_real_c)
    );

    lobatse_partial_products #(.A_WIDTH(11), .B_WIDTH(4), .WIDTH(16)) u_timing_real_d (
      .a    (decision_stage2_symbol_step_imag[p]),
      .b    (d0_imag),
      .rows (timing_real_d)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(5), .WIDTH(16)) u_timing_imag_a (
      .a    (y0_imag),
      .b    (decision_stage2_decision_step_real[p]),
      .rows (timing_imag_a)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(5), .WIDTH(16)) u_timing_imag_b (
      .a    (y0_real),
      .b    (decision_stage2_decision_step_imag_negated[p]),
      .rows (timing_imag_b)
    );

    lobatse_partial_products #(.A_WIDTH(11), .B_WIDTH(4), .WIDTH(16)) u_timing_imag_c (
      .a    (decision_stage2_symbol_step_imag[p]),
      .b    (d0_real),
      .rows (timing_imag_c)
    );

    lobatse_partial_products #(.A_WIDTH(11), .B_WIDTH(4), .WIDTH(16)) u_timing_imag_d (
      .a    (decision_stage2_symbol_step_real[p]),
      .b    (d0_imag_negated),
      .rows (timing_imag_d)
    );

    // Carrier products
    logic [4:0][20:0] carrier_real_a;
    logic [4:0][20:0] carrier_real_b;
    logic [4:0][20:0] carrier_real_c;
    logic [4:0][20:0] carrier_real_d;
    logic [4:0][20:0] carrier_imag_a;
    logic [4:0][20:0] carrier_imag_b;
    logic [4:0][20:0] carrier_imag_c;
    logic [4:0][20:0] carrier_imag_d;

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_real_a (
      .a    (y0_real),
      .b    (d0_real),
      .rows (carrier_real_a)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_real_b (
      .a    (y0_imag),
      .b    (d0_imag),
      .rows (carrier_real_b)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_real_c (
      .a    (y1_real),
      .b    (d1_real),
      .rows (carrier_real_c)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_real_d (
      .a    (y1_imag),
      .b    (d1_imag),
      .rows (carrier_real_d)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_imag_a (
      .a    (y0_imag),
      .b    (d0_real),
      .rows (carrier_imag_a)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_imag_b (
      .a    (y0_real),
      .b    (d0_imag_negated),
      .rows (carrier_imag_b)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_imag_c (
      .a    (y1_imag),
      .b    (d1_real),
      .rows (carrier_imag_c)
    );

    lobatse_partial_products #(.A_WIDTH(10), .B_WIDTH(4), .WIDTH(21)) u_carrier_imag_d (
      .a    (y1_real),
      .b    (d1_imag_negated),
      .rows (carrier_imag_d)
    );

    // Trees, with the four correction constants of each sum folded into one row
    logic [15:0]       timing_real_constant;
    logic [15:0]       timing_imag_constant;
    logic [20:0]       carrier_real_constant;
    logic [20:0]       carrier_imag_constant;
    logic [18:0][15:0] timing_real_rows;
    logic [18:0][15:0] timing_imag_rows;
    logic [16:0][20:0] carrier_real_rows;
    logic [16:0][20:0] carrier_imag_rows;
    logic [15:0]       timing_real_sum;
    logic [15:0]       timing_real_carry;
    logic [15:0]       timing_imag_sum;
    logic [15:0]       timing_imag_carry;
    logic [20:0]       carrier_real_sum;
    logic [20:0]       carrier_real_carry;
    logic [20:0]       carrier_imag_sum;
    logic [20:0]       carrier_imag_carry;

    assign timing_real_constant = timing_real_a[5] + timing_real_b[5] + timing_real_c[4] + timing_real_d[4];
    assign timing_imag_constant = timing_imag_a[5] + timing_imag_b[5] + timing_imag_c[4] + timing_imag_d[4];
    assign carrier_real_constant = carrier_real_a[4] + carrier_real_b[4] + carrier_real_c[4] + carrier_real_d[4];
    assign carrier_imag_constant = carrier_imag_a[4] + carrier_imag_b[4] + carrier_imag_c[4] + carrier_imag_d[4];

    assign timing_real_rows = {timing_real_constant, timing_real_d[3:0], timing_real_c[3:0], timing_real_b[4:0], timing_real_a[4:0]};
    assign timing_imag_rows = {timing_imag_constant, timing_imag_d[3:0], timing_imag_c[3:0], timing_imag_b[4:0], timing_imag_a[4:0]};
    assign carrier_real_rows = {carrier_real_constant, carrier_real_d[3:0], carrier_real_c[3:0], carrier_real_b[3:0], carrier_real_a[3:0]};
    assign carrier_imag_rows = {carrier_imag_constant, carrier_imag_d[3:0], carrier_imag_c[3:0], carrier_imag_b[3:0], carrier_imag_a[3:0]};

    lobatse_carry_save_tree #(.WIDTH(16), .ROWS(19)) u_timing_real_tree (
      .rows  (timing_real_rows),
      .sum   (timing_real_sum),
      .carry (timing_real_carry)
    );

    lobatse_carry_save_tree #(.WIDTH(16), .ROWS(19)) u_timing_imag_tree (
      .rows  (timing_imag_rows),
      .sum   (timing_imag_sum),
      .carry (timing_imag_carry)
    );

    lobatse_carry_save_tree #(.WIDTH(21), .ROWS(17)) u_carrier_real_tree (
      .rows  (carrier_real_rows),
      .sum   (carrier_real_sum),
      .carry (carrier_real_carry)
    );

    lobatse_carry_save_tree #(.WIDTH(21), .ROWS(17)) u_carrier_imag_tree (
      .rows  (carrier_imag_rows),
      .sum   (carrier_imag_sum),
      .carry (carrier_imag_carry)
    );

    always_ff @(posedge stage3_clk) begin
      decision_stage3_timing_real_sum[p] <= timing_real_sum;
      decision_stage3_timing_real_carry[p] <= timing_real_carry;
      decision_stage3_timing_imag_sum[p] <= timing_imag_sum;
      decision_stage3_timing_imag_carry[p] <= timing_imag_carry;
      decision_stage3_carrier_real_sum[p] <= carrier_real_sum;
      decision_stage3_carrier_real_carry[p] <= carrier_real_carry;
      decision_stage3_carrier_imag_sum[p] <= carrier_imag_sum;
      decision_stage3_carrier_imag_carry[p] <= carrier_imag_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage3_valid <= 1'b0;
    end else begin
      decision_stage3_valid <= decision_stage2_valid;
    end
  end

  // Stage 4 carrier-phase reference
  // R settles near 16 * C, and |C| <= 14336, so 21 bits never overflow.
  // The shifted term is subtracted as its inverse plus one. The one goes
  // into bit 0 of the carry row, which the tree always leaves at zero.
  logic               stage4_clk;
  logic               decision_stage4_valid;
  logic signed [20:0] decision_stage4_reference_real [2];
  logic signed [20:0] decision_stage4_reference_imag [2];
  logic signed [15:0] decision_stage4_timing_real [2];
  logic signed [15:0] decision_stage4_timing_imag [2];
  logic [20:0]        reference_real_next [2];
  logic [20:0]        reference_imag_next [2];
  logic [15:0]        timing_real [2];
  logic [15:0]        timing_imag [2];

  lobatse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (decision_stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : reference
    logic [3:0][20:0] real_rows;
    logic [3:0][20:0] imag_rows;
    logic [20:0]      real_sum;
    logic [20:0]      real_carry;
    logic [20:0]      imag_sum;
    logic [20:0]      imag_carry;

    assign real_rows = {decision_stage3_carrier_real_carry[p], decision_stage3_carrier_real_sum[p], ~(decision_stage4_reference_real[p] >>> 4), decision_stage4_reference_real[p]};
    assign imag_rows = {decision_stage3_carrier_imag_carry[p], decision_stage3_carrier_imag_sum[p], ~(decision_stage4_reference_imag[p] >>> 4), decision_stage4_reference_imag[p]};

    lobatse_carry_save_tree #(.WIDTH(21), .ROWS(4)) u_real_tree (
      .rows  (real_rows),
      .sum   (real_sum),
      .carry (real_carry)
    );

    lobatse_carry_save_tree #(.WIDTH(21), .ROWS(4)) u_imag_tree (
      .rows  (imag_rows),
      .sum   (imag_sum),
      .carry (imag_carry)
    );

    lobatse_prefix_adder #(.WIDTH(21)) u_real_adder (
      .a   (real_sum),
      .b   (real_carry | 21'd1),
      .sum (reference_real_next[p])
    );

    lobatse_prefix_adder #(.WIDTH(21)) u_imag_adder (
      .a   (imag_sum),
      .b   (imag_carry | 21'd1),
      .sum (reference_imag_next[p])
    );

    lobatse_prefix_adder #(.WIDTH(16)) u_timing_real_adder (
      .a   (decision_stage3_timing_real_sum[p]),
      .b   (decision_stage3_timing_real_carry[p]),
      .sum      (timing_real[p])
    );

    lobatse_prefix_adder #(.WIDTH(16)) u_timing_imag_adder (
      .a   (decision_stage3_timing_imag_sum[p]),
      .b   (decision_stage3_timing_imag_carry[p]),
      .sum      (timing_imag[p])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage4_valid <= 1'b0;
    end else begin
      decision_stage4_valid <= decision_stage3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        decision_stage4_reference_real[p] <= '0;
        decision_stage4_reference_imag[p] <= '0;
      end else begin
        decision_stage4_reference_real[p] <= reference_real_next[p];
        decision_stage4_reference_imag[p] <= reference_imag_next[p];
      end
    end
  end

  always_ff @(posedge stage4_clk) begin
    for (int p = 0; p < 2; p++) begin
      decision_stage4_timing_real[p] <= timing_real[p];
      decision_stage4_timing_imag[p] <= timing_imag[p];
    end
  end

  // Stage 5 rotation and sum
  // Each term is negated as its inverse plus one, and the four ones are
  // counted into a fifth row. |U| stays below 28672, so the 18-bit sum is exact.
  logic               stage5_clk;
  logic [3:0]         negate;
  logic [4:0][17:0]   error_rows;
  logic [17:0]        error_row_sum;
  logic [17:0]        error_row_carry;
  logic [17:0]        error_sum;
  logic signed [15:0] error_saturated;
  logic               decision_stage5_valid;
  logic signed [15:0] decision_stage5_error;

  lobatse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (decision_stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  assign negate[0] = decision_stage4_reference_real[0][20];
  assign negate[1] = decision_stage4_reference_imag[0][20];
  assign negate[2] = decision_stage4_reference_real[1][20];
  assign negate[3] = decision_stage4_reference_imag[1][20];

  assign error_rows[0] = 18'(decision_stage4_timing_real[0]) ^ {18{negate[0]}};
  assign error_rows[1] = 18'(decision_stage4_timing_imag[0]) ^ {18{negate[1]}};
  assign error_rows[2] = 18'(decision_stage4_timing_real[1]) ^ {18{negate[2]}};
  assign error_rows[3] = 18'(decision_stage4_timing_imag[1]) ^ {18{negate[3]}};
  assign error_rows[4] = 18'(negate[0]) + 18'(negate[1]) + 18'(negate[2]) + 18'(negate[3]);

  lobatse_carry_save_tree #(.WIDTH(18), .ROWS(5)) u_error_tree (
    .rows  (error_rows),
    .sum   (error_row_sum),
    .carry (error_row_carry)
  );

  lobatse_prefix_adder #(.WIDTH(18)) u_error_adder (
    .a   (error_row_sum),
    .b   (error_row_carry),
    .sum      (error_sum)
  );

  always_comb begin
    if (!error_sum[17] && error_sum[16:15] != 2'b00) begin
      error_saturated = 16'sh7fff;
    end else if (error_sum[17] && error_sum[16:15] != 2'b11) begin
      error_saturated = 16'sh8000;
    end else begin
      error_saturated = error_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage5_valid <= 1'b0;
    end else begin
      decision_stage5_valid <= decision_stage4_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    decision_stage5_error <= error_saturated;
  end

  assign error = decision_stage5_error;
  assign error_valid = decision_stage5_valid;

endmodule
