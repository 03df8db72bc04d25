// Original history against the copy with the band-edge write enable stuck at 1
module history_miter (
  input logic               clk,
  input logic               reset,
  input logic               ret_valid,
  input logic [79:0]        ret_data,
  input logic signed [15:0] band_edge_error,
  input logic               band_edge_valid,
  input logic [6:0]         decision_delay
);

  logic [52:0] original_x;
  logic [51:0] original_y;
  logic [16:0] original_band_edge;
  logic        original_fresh;
  logic [52:0] mutant_x;
  logic [51:0] mutant_y;
  logic [16:0] mutant_band_edge;
  logic        mutant_fresh;

  lobatse_history original (
    .clk               (clk),
    .reset             (reset),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .band_edge_error   (band_edge_error),
    .band_edge_valid   (band_edge_valid),
    .decision_delay    (decision_delay),
    .history_x         (original_x),
    .history_y         (original_y),
    .history_band_edge (original_band_edge),
    .history_fresh     (original_fresh)
  );

  lobatse_history_mutant mutant (
    .clk               (clk),
    .reset             (reset),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .band_edge_error   (band_edge_error),
    .band_edge_valid   (band_edge_valid),
    .decision_delay    (decision_delay),
    .history_x         (mutant_x),
    .history_y         (mutant_y),
    .history_band_edge (mutant_band_edge),
    .history_fresh     (mutant_fresh)
  );

  // Both copies start from any state with the main reset asserted
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The register block clamps the delay to 2..110
  always_comb begin
    assume (decision_delay >= 7'd2 && decision_delay <= 7'd110);
    if (!started) begin
      assume (reset);
    end
  end

  // The loop filter takes the band-edge word only while history_fresh is set.
  // One bit per proof keeps a single memory column in the cone.
  parameter int BIT = 16;

  always_comb begin
    if (started) begin
      assert (original_fresh == mutant_fresh);
      if (original_fresh) begin
        assert (original_band_edge[BIT] == mutant_band_edge[BIT]);
      end
    end
  end

endmodule
