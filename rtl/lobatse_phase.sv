// Phase accumulator and phase register of the sample path
//
// At every issue edge we add 0 to 4 times EPS to the 32-bit accumulator in
// parallel and load the phase register with the per-sample phases, carries and
// the word's slip. The register always describes the word that issues next, so
// the window and the steering read it at the same edge that reloads it.
module lobatse_phase (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [31:0] eps,
  output logic [39:0]        mu,
  output logic [5:0]         carry,
  output logic [1:0]         slip
);

  logic        phase_clk;
  logic [31:0] accumulator;

  lobatse_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Sums in 34 bits, of which samples 1 to 3 keep bits 33 to 22
  //
  // EPS comes straight from a flop of the decision path and the accumulator
  // closes its loop in one cycle, so every sum is a prefix adder and ACC +
  // 3*EPS takes one carry-save level ahead of its adder.
  logic [33:0] base;
  logic [33:0] eps_once;
  logic [33:0] eps_twice;
  logic [33:0] eps_four;
  logic [33:22] sum1;
  logic [33:22] sum2;
  logic [33:22] sum3;
  logic [33:0] sum4;
  logic [33:0] partial3;
  logic [33:0] carry3;
  logic [11:0] upper1;
  logic [11:0] upper2;
  logic [11:0] upper3;

  assign base = {2'b00, accumulator};
  assign eps_once = {{2{eps[31]}}, eps};
  assign eps_twice = {eps[31], eps, 1'b0};
  assign eps_four = {eps, 2'b00};

  lobatse_prefix_adder #(
    .WIDTH (34),
    .LOW   (22)
  ) u_sum1 (
    .a   (base),
    .b   (eps_once),
    .sum (sum1)
  );

  lobatse_prefix_adder #(
    .WIDTH (34),
    .LOW   (22)
  ) u_sum2 (
    .a   (base),
    .b   (eps_twice),
    .sum (sum2)
  );

  lobatse_prefix_adder #(
    .WIDTH (34)
  ) u_sum4 (
    .a   (base),
    .b   (eps_four),
    .sum (sum4)
  );

  // ACC + 3*EPS
  assign partial3 = base ^ eps_once ^ eps_twice;
  assign carry3 = {(base[32:0] & eps_once[32:0]) | (base[32:0] & eps_twice[32:0]) | (eps_once[32:0] & eps_twice[32:0]), 1'b0};

  lobatse_prefix_adder #(
    .WIDTH (34),
    .LOW   (22)
  ) u_sum3 (
    .a   (partial3),
    .b   (carry3),
    .sum (sum3)
  );

  assign upper1 = sum1[33:22];
  assign upper2 = sum2[33:22];
  assign upper3 = sum3[33:22];

  // Carries and slip are one-hot, bit 0 for +1 and bit 1 for -1
  always_ff @(posedge phase_clk) begin
    if (reset) begin
      accumulator <= '0;
      mu <= '0;
      carry <= '0;
      slip <= '0;
    end else begin
      accumulator <= sum4[31:0];
      mu[9:0] <= accumulator[31:22];
      mu[19:10] <= upper1[9:0];
      mu[29:20] <= upper2[9:0];
      mu[39:30] <= upper3[9:0];
      carry[1:0] <= {upper1[11], upper1[10] & ~upper1[11]};
      carry[3:2] <= {upper2[11], upper2[10] & ~upper2[11]};
      carry[5:4] <= {upper3[11], upper3[10] & ~upper3[11]};
      slip <= {sum4[33], sum4[32] & ~sum4[33]};
    end
  end

endmodule
