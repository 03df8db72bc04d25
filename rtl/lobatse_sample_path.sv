// Sample path: window, phase accumulator and interpolator
module lobatse_sample_path (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_next,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [127:0]       in_data,
  output logic               in_ready,
  output logic               out_valid,
  output logic [1:0]         out_slip,
  output logic [159:0]       out_data,
  input  logic signed [31:0] eps,
  output logic               skip_event,
  output logic               stuff_event,
  output logic               underflow_event,
  output logic               running
);

  logic         issue;
  logic [255:0] window_taps;
  logic [39:0]  mu;
  logic [5:0]   carry;
  logic [1:0]   slip;

  lobatse_window u_input_window (
    .clk             (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .slip            (slip),
    .issue           (issue),
    .taps            (window_taps),
    .running         (running),
    .underflow_event (underflow_event)
  );

  lobatse_phase u_phase (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .issue   (issue),
    .eps     (eps),
    .mu      (mu),
    .carry   (carry),
    .slip    (slip)
  );

  lobatse_interpolator u_interpolator (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .issue       (issue),
    .taps        (window_taps),
    .mu          (mu),
    .carry       (carry),
    .slip        (slip),
    .out_valid   (out_valid),
    .out_slip    (out_slip),
    .out_data    (out_data),
    .skip_event  (skip_event),
    .stuff_event (stuff_event)
  );

endmodule
