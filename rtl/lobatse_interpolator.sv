// Farrow interpolator for the eight output samples of a word
//
// At the issue edge we steer the Farrow coefficients of each output sample by
// that sample's carry and load them into the sixteen lanes with its phase.
// A valid bit follows the word through stages 4 to 6 and opens the clock gate
// of the next stage, and the output register loads the word at stage 7 or
// zero when there is none.
module lobatse_interpolator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [255:0] taps,
  input  logic [39:0]  mu,
  input  logic [5:0]   carry,
  input  logic [1:0]   slip,
  output logic         out_valid,
  output logic [1:0]   out_slip,
  output logic [159:0] out_data,
  output logic         skip_event,
  output logic         stuff_event
);

  logic sample_stage4_valid;
  logic sample_stage5_valid;
  logic sample_stage6_valid;
  logic sample_stage7_valid;

  logic [1:0] sample_stage4_slip;
  logic [1:0] sample_stage5_slip;
  logic [1:0] sample_stage6_slip;
  logic [1:0] sample_stage7_slip;

  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  // Stage clock gates
  lobatse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  lobatse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (sample_stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  lobatse_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (sample_stage5_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  // Valid and slip pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_stage4_valid <= 1'b0;
      sample_stage5_valid <= 1'b0;
      sample_stage6_valid <= 1'b0;
      sample_stage7_valid <= 1'b0;
      sample_stage4_slip <= '0;
      sample_stage5_slip <= '0;
      sample_stage6_slip <= '0;
      sample_stage7_slip <= '0;
    end else begin
      sample_stage4_valid <= issue;
      sample_stage5_valid <= sample_stage4_valid;
      sample_stage6_valid <= sample_stage5_valid;
      sample_stage7_valid <= sample_stage6_valid;
      sample_stage4_slip <= issue ? slip : 2'b00;
      sample_stage5_slip <= sample_stage4_slip;
      sample_stage6_slip <= sample_stage5_slip;
      sample_stage7_slip <= sample_stage6_slip;
    end
  end

  assign skip_event = sample_stage4_slip[0];
  assign stuff_event = sample_stage4_slip[1];

  // Phases
  logic [3:0][9:0] sample_stage4_mu;
  logic [3:0][9:0] sample_stage5_mu;

  always_ff @(posedge stage4_clk) begin
    sample_stage4_mu <= mu;
  end

  always_ff @(posedge stage5_clk) begin
    sample_stage5_mu <= sample_stage4_mu;
  end

  // Coefficients and steering
  //
  // Output sample j starts at tap j + carry_j, so its taps begin at offset 0
  // to 4 and carry_0 is always zero. We form V1, V2 and t1 for all five
  // offsets straight from the tap buffer and let the carries pick among them
  // at the lane inputs, which keeps the wide carry fanout off the adders.
  logic [159:0] lane_results;

  for (genvar p = 0; p < 2; p++) begin : stream
    for (genvar q = 0; q < 2; q++) begin : component
      logic signed [4:0][10:0] offset_v1;
      logic signed [4:0][9:0]  offset_v2;
      logic signed [4:0][7:0]  offset_t1;

      for (genvar o = 0; o < 5; o++) begin : offset
        lobatse_farrow_coefficients u_coefficients (
          .tap0 (taps[128*p+16*o+8*q +: 8]),
          .tap1 (taps[128*p+16*(o+1)+8*q +: 8]),
          .tap2 (taps[128*p+16*(o+2)+8*q +: 8]),
          .tap3 (taps[128*p+16*(o+3)+8*q +: 8]),
          .v1   (offset_v1[o]),
          .v2   (offset_v2[o])
        );

        assign offset_t1[o] = taps[128*p+16*(o+1)+8*q +: 8];
      end

      for (genvar j = 0; j < 4; j++) begin : sample
        logic signed [10:0] steered_v1;
        logic signed [9:0]  steered_v2;
        logic signed [7:0]  steered_t1;

        if (j == 0) begin : fixed
          assign steered_v1 = offset_v1[0];
          assign steered_v2 = offset_v2[0];
          assign steered_t1 = offset_t1[0];
        end else begin : moving
          always_comb begin
            if (carry[2*j-1]) begin
              steered_v1 = offset_v1[j-1];
              steered_v2 = offset_v2[j-1];
              steered_t1 = offset_t1[j-1];
            end else if (carry[2*j-2]) begin
              steered_v1 = offset_v1[j+1];
              steered_v2 = offset_v2[j+1];
              steered_t1 = offset_t1[j+1];
            end else begin
              steered_v1 = offset_v1[j];
              steered_v2 = offset_v2[j];
              steered_t1 = offset_t1[j];
            end
          end
        end

        lobatse_farrow_lane u_lane (
          .stage4_clk (stage4_clk),
          .stage5_clk (stage5_clk),
          .stage6_clk (stage6_clk),
          .v1         (steered_v1),
          .v2         (steered_v2),
          .t1         (steered_t1),
          .stage4_mu  (sample_stage4_mu[j]),
          .stage5_mu  (sample_stage5_mu[j]),
          .result     (lane_results[80*p+20*j+10*q +: 10])
        );
      end
    end
  end

  // Output register
  logic [159:0] sample_stage7_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_stage7_data <= '0;
    end else if (sample_stage6_valid) begin
      sample_stage7_data <= lane_results;
    end else begin
      sample_stage7_data <= '0;
    end
  end

  assign out_valid = sample_stage7_valid;
  assign out_slip = sample_stage7_slip;
  assign out_data = sample_stage7_data;

endmodule
