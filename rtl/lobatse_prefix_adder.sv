// Kogge-Stone adder that returns sum bits LOW and up, modulo 2**WIDTH
module lobatse_prefix_adder #(
  parameter int WIDTH = 32,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  function automatic int level_count();
    int levels;
    levels = 1;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]             half_sum;

  assign generate_bits[0] = a & b;
  assign half_sum = a ^ b;
  assign propagate_bits[0] = half_sum;

  // Prefix levels
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int DISTANCE = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_position
      if (i >= DISTANCE) begin : combined
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-DISTANCE]);
      end else begin : passed
        assign generate_bits[l+1][i] = generate_bits[l][i];
      end

      if (l + 1 < LEVELS && i >= DISTANCE) begin : combined_propagate
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-DISTANCE];
      end else if (l + 1 < LEVELS) begin : passed_propagate
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  // Sum bits
  for (genvar i = LOW; i < WIDTH; i++) begin : sum_position
    if (i == 0) begin : first
      assign sum[i] = half_sum[i];
    end else begin : carried
      assign sum[i] = half_sum[i] ^ generate_bits[LEVELS][i-1];
    end
  end

endmodule
