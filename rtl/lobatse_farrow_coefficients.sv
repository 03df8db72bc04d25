// Parabolic Farrow coefficients V1 and V2 of one tap group
module lobatse_farrow_coefficients (
  input  logic signed [7:0]  tap0,
  input  logic signed [7:0]  tap1,
  input  logic signed [7:0]  tap2,
  input  logic signed [7:0]  tap3,
  output logic signed [10:0] v1,
  output logic signed [9:0]  v2
);

  logic [10:0] wide0;
  logic [10:0] wide1;
  logic [10:0] wide2;
  logic [10:0] wide3;

  assign wide0 = 11'(tap0);
  assign wide1 = 11'(tap1);
  assign wide2 = 11'(tap2);
  assign wide3 = 11'(tap3);

  // V1 = 3*t2 - t3 - t1 - t0
  //
  // Each subtrahend is inverted, and the three missing ones go in as a
  // constant row.
  logic [5:0][10:0] v1_rows;
  logic [10:0]      v1_sum;
  logic [10:0]      v1_carry;

  assign v1_rows[0] = wide2 << 1;
  assign v1_rows[1] = wide2;
  assign v1_rows[2] = ~wide3;
  assign v1_rows[3] = ~wide1;
  assign v1_rows[4] = ~wide0;
  assign v1_rows[5] = 11'd3;

  lobatse_carry_save_tree #(
    .WIDTH (11),
    .ROWS  (6)
  ) u_v1_tree (
    .rows  (v1_rows),
    .sum   (v1_sum),
    .carry (v1_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (11)
  ) u_v1_adder (
    .a   (v1_sum),
    .b   (v1_carry),
    .sum (v1)
  );

  // V2 = t3 - t2 - t1 + t0
  logic [4:0][9:0] v2_rows;
  logic [9:0]      v2_sum;
  logic [9:0]      v2_carry;

  assign v2_rows[0] = wide3[9:0];
  assign v2_rows[1] = wide0[9:0];
  assign v2_rows[2] = ~wide2[9:0];
  assign v2_rows[3] = ~wide1[9:0];
  assign v2_rows[4] = 10'd2;

  lobatse_carry_save_tree #(
    .WIDTH (10),
    .ROWS  (5)
  ) u_v2_tree (
    .rows  (v2_rows),
    .sum   (v2_sum),
    .carry (v2_carry)
  );

  lobatse_prefix_adder #(
    .WIDTH (10)
  ) u_v2_adder (
    .a   (v2_sum),
    .b   (v2_carry),
    .sum (v2)
  );

endmodule
