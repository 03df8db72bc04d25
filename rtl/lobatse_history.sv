// History of equalizer symbols, slicer decisions and band-edge errors.
// All three macros are written at every edge outside reset at a free-running
// pointer and read decision_delay words back one edge after the decision is
// captured. The macros are never cleared, so a read counts as fresh only after
// decision_delay + 2 writes since reset or since the last change of the delay.
module lobatse_history (
  input  logic               clk,
  input  logic               reset,
  input  logic               ret_valid,
  input  logic [79:0]        ret_data,
  input  logic signed [15:0] band_edge_error,
  input  logic               band_edge_valid,
  input  logic [6:0]         decision_delay,
  output logic [52:0]        history_x,
  output logic [51:0]        history_y,
  output logic [16:0]        history_band_edge,
  output logic               history_fresh
);

  // Return port register
  logic        ret_port_valid;
  logic [79:0] ret_port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_port_valid <= 1'b0;
      ret_port_data <= '0;
    end else begin
      ret_port_valid <= ret_valid;
      ret_port_data <= ret_valid ? ret_data : 80'd0;
    end
  end

  // Slicer on the returned symbols
  // Adding 512 to a 10-bit value flips its sign bit, and the clamp to 0..7
  // never acts at this width, so each level is the top three bits.
  logic [5:0] slicer_decision [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slicer_decision[s] = {~ret_port_data[20 * s + 19], ret_port_data[20 * s + 17 +: 2],
                            ~ret_port_data[20 * s + 9], ret_port_data[20 * s + 7 +: 2]};
    end
  end

  // Write side
  logic [6:0]  write_pointer;
  logic [63:0] write_x;
  logic [63:0] write_y;
  logic [63:0] write_band_edge;

  assign write_x = {11'd0, ret_port_valid, slicer_decision[1], slicer_decision[0], ret_port_data[39:0]};
  assign write_y = {11'd0, ret_port_valid, slicer_decision[3], slicer_decision[2], ret_port_data[79:40]};
  assign write_band_edge = {47'd0, band_edge_valid, band_edge_error};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Freshness count
  // The count restarts at the first edge after reset and at every edge where
  // the delay changes, and only the writes after that edge count. The delay
  // register is cleared by reset because 0 is never a valid delay, which
  // makes the first edge after reset look like a change.
  logic [6:0] delay_previous;
  logic [6:0] written_count;
  logic [6:0] written_next;
  logic       decision_stage1_fresh;

  always_comb begin
    if (decision_delay != delay_previous) begin
      written_next = '0;
    end else if (written_count == 7'd127) begin
      written_next = written_count;
    end else begin
      written_next = written_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_previous <= '0;
      written_count <= '0;
    end else begin
      delay_previous <= decision_delay;
      written_count <= written_next;
    end
  end

  // written_next >= D + 2 is resolved on the current count, to keep the
  // increment out of the compare. Below the ceiling it is count > D.
  logic fresh_next;

  always_comb begin
    if (decision_delay != delay_previous) begin
      fresh_next = 1'b0;
    end else if (written_count == 7'd127) begin
      fresh_next = decision_delay <= 7'd125;
    end else begin
      fresh_next = written_count > decision_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_stage1_fresh <= 1'b0;
    end else begin
      decision_stage1_fresh <= fresh_next;
    end
  end

  assign history_fresh = decision_stage1_fresh;

  // Macros
  logic [6:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_x;
  logic [63:0] read_y;
  logic [63:0] read_band_edge;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_address = write_pointer - decision_delay;

  lobatse_sram_128x64 u_history_x (
    .clk           (clk),
    .write_enable  (!reset),
    .write_address (write_pointer),
    .write_data    (write_x),
    .read_enable   (!reset),
    .read_address  (read_address),
    .read_data     (read_x)
  );

  lobatse_sram_128x64 u_history_y (
    .clk           (clk),
    .write_enable  (!reset),
    .write_address (write_pointer),
    .write_data    (write_y),
    .read_enable   (!reset),
    .read_address  (read_address),
    .read_data     (read_y)
  );

  lobatse_sram_128x64 u_history_band_edge (
    .clk           (clk),
    .write_enable  (!reset),
    .write_address (write_pointer),
    .write_data    (write_band_edge),
    .read_enable   (!reset),
    .read_address  (read_address),
    .read_data     (read_band_edge)
  );

  assign history_x = read_x[52:0];
  assign history_y = read_y[51:0];
  assign history_band_edge = read_band_edge[16:0];

endmodule
