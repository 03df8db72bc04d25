// Reset synchronizer, active-low port in, active-high synchronous reset out
module lobatse_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out,
  output logic reset_next
);

  // The two stages are written out here, because the window looks one edge
  // ahead through the first stage to drop in_ready before the reset arrives.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Scan test drives the reset straight from the port
  assign reset_out = test_mode ? !reset_n_in : !sync_stage2;
  assign reset_next = test_mode ? !reset_n_in : !sync_stage1;

endmodule
