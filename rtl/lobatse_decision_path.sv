// Decision path with band-edge detector, history, MM detector and loop filter
module lobatse_decision_path #(
  parameter int BE_WIDTH = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               out_valid,
  input  logic [159:0]       out_data,
  input  logic               ret_valid,
  input  logic [79:0]        ret_data,
  input  logic               dec_valid,
  input  logic [23:0]        dec_data,
  input  logic               loop_enable,
  input  logic               decision_source,
  input  logic signed [15:0] kp,
  input  logic signed [15:0] ki,
  input  logic [14:0]        blend_weight,
  input  logic [3:0]         rate_select,
  input  logic [255:0]       weight_table,
  input  logic [6:0]         decision_delay,
  input  logic [15:0]        lock_threshold,
  input  logic               freq_preset,
  input  logic [31:0]        freq_preset_value,
  output logic signed [31:0] eps,
  output logic signed [31:0] integrator,
  output logic               lock
);

  logic signed [15:0] band_edge_error;
  logic               band_edge_valid;
  logic [52:0]        history_x;
  logic [51:0]        history_y;
  logic [16:0]        history_band_edge;
  logic               history_fresh;
  logic signed [15:0] mm_error;
  logic               mm_valid;

  lobatse_band_edge #(
    .BE_WIDTH (BE_WIDTH)
  ) u_band_edge (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .rate_select  (rate_select),
    .weight_table (weight_table),
    .error        (band_edge_error),
    .error_valid  (band_edge_valid)
  );

  lobatse_history u_history (
    .clk               (clk),
    .reset             (reset),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .band_edge_error   (band_edge_error),
    .band_edge_valid   (band_edge_valid),
    .decision_delay    (decision_delay),
    .history_x         (history_x),
    .history_y         (history_y),
    .history_band_edge (history_band_edge),
    .history_fresh     (history_fresh)
  );

  lobatse_mueller_muller u_mueller_muller (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .decision_source (decision_source),
    .history_x       (history_x),
    .history_y       (history_y),
    .history_fresh   (history_fresh),
    .error           (mm_error),
    .error_valid     (mm_valid)
  );

  lobatse_loop_filter u_loop_filter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .history_band_edge (history_band_edge),
    .history_fresh     (history_fresh),
    .mm_error          (mm_error),
    .mm_valid          (mm_valid),
    .loop_enable       (loop_enable),
    .kp                (kp),
    .ki                (ki),
    .blend_weight      (blend_weight),
    .lock_threshold    (lock_threshold),
    .freq_preset       (freq_preset),
    .freq_preset_value (freq_preset_value),
    .eps               (eps),
    .integrator        (integrator),
    .lock              (lock)
  );

endmodule
