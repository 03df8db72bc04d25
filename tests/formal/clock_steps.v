// Clock that changes at every solver step, so that a depth of 2N steps covers N cycles
module clock_steps (
  input clk
);

  reg last;

  always @($global_clock) begin
    last <= clk;
  end

  always @* begin
    assume (clk != last);
  end

endmodule
