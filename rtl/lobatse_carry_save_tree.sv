// Carry-save reduction of ROWS addends to a sum row and a carry row
module lobatse_carry_save_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS = 6
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every level turns each group of three rows into two
  function automatic int rows_at(int level);
    int remaining;
    remaining = ROWS;
    for (int l = 0; l < level; l++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN = rows_at(l);
    localparam int GROUPS = IN / 3;

    logic [IN-1:0][WIDTH-1:0]          inputs;
    logic [IN-GROUPS-1:0][WIDTH-1:0]   outputs;

    if (l == 0) begin : first
      assign inputs = rows;
    end else begin : later
      assign inputs = level[l-1].outputs;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = inputs[3*g];
      assign b = inputs[3*g+1];
      assign c = inputs[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign outputs[2*g] = a ^ b ^ c;
      assign outputs[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : pass
      assign outputs[r-GROUPS] = inputs[r];
    end
  end

  assign sum = level[LEVELS-1].outputs[0];
  assign carry = level[LEVELS-1].outputs[1];

endmodule
