// Soft decisions to the FEC, two register stages across the block
module lobatse_pass_through (
  input  logic         clk,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out
);

  logic [255:0] south_stage;
  logic [255:0] north_stage;

  always_ff @(posedge clk) begin
    south_stage <= pt_in;
    north_stage <= south_stage;
  end

  assign pt_out = north_stage;

endmodule
