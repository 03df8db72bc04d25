// Mueller-Muller timing error on the returned equalizer symbols.
// The decisions come from the dec port or from our own slicer and meet the
// history word one edge after it is read. Per polarization we form the timing
// sum U and the carrier sum C over the two symbols of the cycle and the last
// symbol of the cycle before. C feeds a leaky carrier-phase reference R, and
// the signs of R rotate U back to the real axis before both polarizations add.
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

  // Real and imaginary part of y * conj(d)
  function automatic logic signed [15:0] conjugate_real(
    input logic signed [10:0] y_real,
    input logic signed [10:0] y_imag,
    input logic signed [4:0]  d_real,
    input logic signed [4:0]  d_imag
  );
    logic signed [15:0] real_product;
    logic signed [15:0] imag_product;
    real_product = y_real * d_real;
    imag_product = y_imag * d_imag;
    conjugate_real = real_product + imag_product;
  endfunction

  function automatic logic signed [15:0] conjugate_imag(
    input logic signed [10:0] y_real,
    input logic signed [10:0] y_imag,
    input logic signed [4:0]  d_real,
    input logic signed [4:0]  d_imag
  );
    logic signed [15:0] cross_product;
    logic signed [15:0] other_product;
    cross_product = y_imag * d_real;
    other_product = y_real * d_imag;
    conjugate_imag = cross_product - other_product;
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
  logic        stored_valid;
  logic [23:0] selected_decision;
  logic        selected_valid;
  logic        cycle_valid;
  logic        stage2_clk;
  logic        decision_stage2_part;
  logic        decision_stage2_valid;
  logic [19:0] decision_stage2_symbol [2][2];
  logic [5:0]  decision_stage2_decision [2][2];
  logic [19:0] decision_stage2_last_symbol [2];
  logic [5:0]  decision_stage2_last_decision [2];

  assign stored_valid = history_x[52];
  assign selected_decision = decision_source ? {history_y[51:40], history_x[51:40]} : decision_stage1_data;
  assign selected_valid = decision_source ? stored_valid : decision_stage1_valid;
  assign cycle_valid = stored_valid & selected_valid;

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
    decision_stage2_symbol[0][0] <= history_x[19:0];
    decision_stage2_symbol[0][1] <= history_x[39:20];
    decision_stage2_symbol[1][0] <= history_y[19:0];
    decision_stage2_symbol[1][1] <= history_y[39:20];
    decision_stage2_decision[0][0] <= selected_decision[5:0];
    decision_stage2_decision[0][1] <= selected_decision[11:6];
    decision_stage2_decision[1][0] <= selected_decision[17:12];
    decision_stage2_decision[1][1] <= selected_decision[23:18];
    decision_stage2_last_symbol[0] <= decision_stage2_symbol[0][1];
    decision_stage2_last_symbol[1] <= decision_stage2_symbol[1][1];
    decision_stage2_last_decision[0] <= decision_stage2_decision[0][1];
    decision_stage2_last_decision[1] <= decision_stage2_decision[1][1];
  end

  // Stage 3 timing and carrier sums
  logic               stage3_clk;
  logic               decision_stage3_valid;
  logic signed [15:0] timing_real [2];
  logic signed [15:0] timing_imag [2];
  logic signed [14:0] carrier_real [2];
  logic signed [14:0] carrier_imag [2];
  logic signed [15:0] decision_stage3_timing_real [2];
  logic signed [15:0] decision_stage3_timing_imag [2];
  logic signed [14:0] decision_stage3_carrier_real [2];
  logic signed [14:0] decision_stage3_carrier_imag [2];

  lobatse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (decision_stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // U = y0 d-1* - y-1 d0* + y1 d0* - y0 d1* is formed as y0 (d-1 - d1)* + (y1 - y-1) d0*,
  // which needs two complex products instead of four.
  logic signed [10:0] symbol_real [2][2];
  logic signed [10:0] symbol_imag [2][2];
  logic signed [4:0]  decision_real [2][2];
  logic signed [4:0]  decision_imag [2][2];
  logic signed [10:0] symbol_step_real [2];
  logic signed [10:0] symbol_step_imag [2];
  logic signed [4:0]  decision_step_real [2];
  logic signed [4:0]  decision_step_imag [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        symbol_real[p][k] = 11'($signed(decision_stage2_symbol[p][k][9:0]));
        symbol_imag[p][k] = 11'($signed(decision_stage2_symbol[p][k][19:10]));
        decision_real[p][k] = 5'(amplitude(decision_stage2_decision[p][k][2:0]));
        decision_imag[p][k] = 5'(amplitude(decision_stage2_decision[p][k][5:3]));
      end
      symbol_step_real[p] = symbol_real[p][1] - 11'($signed(decision_stage2_last_symbol[p][9:0]));
      symbol_step_imag[p] = symbol_imag[p][1] - 11'($signed(decision_stage2_last_symbol[p][19:10]));
      decision_step_real[p] = 5'(amplitude(decision_stage2_last_decision[p][2:0])) - decision_real[p][1];
      decision_step_imag[p] = 5'(amplitude(decision_stage2_last_decision[p][5:3])) - decision_imag[p][1];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      timing_real[p] = conjugate_real(symbol_real[p][0], symbol_imag[p][0], decision_step_real[p], decision_step_imag[p])
                     + conjugate_real(symbol_step_real[p], symbol_step_imag[p], decision_real[p][0], decision_imag[p][0]);
      timing_imag[p] = conjugate_imag(symbol_real[p][0], symbol_imag[p][0], decision_step_real[p], decision_step_imag[p])
                     + conjugate_imag(symbol_step_real[p], symbol_step_imag[p], decision_real[p][0], decision_imag[p][0]);
      carrier_real[p] = 15'(conjugate_real(symbol_real[p][0], symbol_imag[p][0], decision_real[p][0], decision_imag[p][0])
                          + conjugate_real(symbol_real[p][1], symbol_imag[p][1], decision_real[p][1], decision_imag[p][1]));
      carrier_imag[p] = 15'(conjugate_imag(symbol_real[p][0], symbol_imag[p][0], decision_real[p][0], decision_imag[p][0])
                          + conjugate_imag(symbol_real[p][1], symbol_imag[p][1], decision_real[p][1], decision_imag[p][1]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage3_valid <= 1'b0;
    end else begin
      decision_stage3_valid <= decision_stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int p = 0; p < 2; p++) begin
      decision_stage3_timing_real[p] <= timing_real[p];
      decision_stage3_timing_imag[p] <= timing_imag[p];
      decision_stage3_carrier_real[p] <= carrier_real[p];
      decision_stage3_carrier_imag[p] <= carrier_imag[p];
    end
  end

  // Stage 4 carrier-phase reference
  // R settles near 16 * C, and |C| <= 14336, so 21 bits never overflow.
  logic               stage4_clk;
  logic               decision_stage4_valid;
  logic signed [20:0] decision_stage4_reference_real [2];
  logic signed [20:0] decision_stage4_reference_imag [2];
  logic signed [15:0] decision_stage4_timing_real [2];
  logic signed [15:0] decision_stage4_timing_imag [2];

  lobatse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (decision_stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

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
        decision_stage4_reference_real[p] <= decision_stage4_reference_real[p]
                                             - (decision_stage4_reference_real[p] >>> 4)
                                             + 21'(decision_stage3_carrier_real[p]);
        decision_stage4_reference_imag[p] <= decision_stage4_reference_imag[p]
                                             - (decision_stage4_reference_imag[p] >>> 4)
                                             + 21'(decision_stage3_carrier_imag[p]);
      end
    end
  end

  always_ff @(posedge stage4_clk) begin
    for (int p = 0; p < 2; p++) begin
      decision_stage4_timing_real[p] <= decision_stage3_timing_real[p];
      decision_stage4_timing_imag[p] <= decision_stage3_timing_imag[p];
    end
  end

  // Stage 5 rotation and sum
  logic               stage5_clk;
  logic signed [16:0] polarization_error [2];
  logic signed [17:0] error_sum;
  logic signed [15:0] error_saturated;
  logic               decision_stage5_valid;
  logic signed [15:0] decision_stage5_error;

  lobatse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (decision_stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (decision_stage4_reference_real[p] < 0) begin
        polarization_error[p] = -17'(decision_stage4_timing_real[p]);
      end else begin
        polarization_error[p] = 17'(decision_stage4_timing_real[p]);
      end
      if (decision_stage4_reference_imag[p] < 0) begin
        polarization_error[p] = polarization_error[p] - 17'(decision_stage4_timing_imag[p]);
      end else begin
        polarization_error[p] = polarization_error[p] + 17'(decision_stage4_timing_imag[p]);
      end
    end
  end

  assign error_sum = 18'(polarization_error[0]) + 18'(polarization_error[1]);

  always_comb begin
    if (error_sum > 18'sd32767) begin
      error_saturated = 16'sh7fff;
    end else if (error_sum < -18'sd32768) begin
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
