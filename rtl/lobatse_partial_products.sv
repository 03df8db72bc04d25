// Baugh-Wooley partial products of a signed product, one row per bit of b.
// The last row is the constant that corrects the inverted sign bits, taken
// modulo 2**WIDTH, so the rows add to a * b modulo 2**WIDTH for any WIDTH of
// at least A_WIDTH + B_WIDTH.
module lobatse_partial_products #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0]  a,
  input  logic signed [B_WIDTH-1:0]  b,
  output logic [B_WIDTH:0][WIDTH-1:0] rows
);

  localparam longint CORRECTION = (64'sd1 <<< (A_WIDTH - 1)) + (64'sd1 <<< (B_WIDTH - 1)) - (64'sd1 <<< (A_WIDTH + B_WIDTH - 1));
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(CORRECTION);

  for (genvar i = 0; i < B_WIDTH - 1; i++) begin : row
    logic [A_WIDTH-1:0] bits;
    assign bits = {~(a[A_WIDTH-1] & b[i]), {(A_WIDTH - 1){b[i]}} & a[A_WIDTH-2:0]};
    assign rows[i] = WIDTH'(bits) << i;
  end

  logic [A_WIDTH-1:0] sign_bits;

  assign sign_bits = {a[A_WIDTH-1] & b[B_WIDTH-1], ~({(A_WIDTH - 1){b[B_WIDTH-1]}} & a[A_WIDTH-2:0])};
  assign rows[B_WIDTH-1] = WIDTH'(sign_bits) << (B_WIDTH - 1);
  assign rows[B_WIDTH] = CONSTANT;

endmodule
