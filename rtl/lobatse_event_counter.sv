// Wrapping 16-bit event counter that shows the pending event in its count
module lobatse_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_in,
  output logic [15:0] count
);

  // The event input is registered one edge after the edge that it counts
  // for, so count includes it already and the register catches up one edge
  // later.
  logic        counter_clk;
  logic [15:0] counted;

  assign count = counted + {15'b0, event_in};

  lobatse_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_in || reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      counted <= '0;
    end else begin
      counted <= count;
    end
  end

endmodule
