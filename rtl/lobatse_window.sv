// Sample window: input register, one SRAM per polarization and the tap buffer
//
// Accepted words are written to the SRAMs and read back into a tap buffer of
// registers as soon as it has room, so the interpolator always finds its taps
// in tap-buffer entries 0 to 7. Each issued word shifts the buffer by 3, 4 or
// 5 samples. We prepare the next buffer, count and read request for every
// shift in parallel and let the slip from the phase register pick one at the
// end, because that select reaches every tap-buffer flop.
module lobatse_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic [1:0]   slip,
  output logic         issue,
  output logic [255:0] taps,
  output logic         running,
  output logic         underflow_event
);

  localparam int START_COUNT = 12;
  localparam int TB_READ_MAX = 16;
  localparam int W_MAX = 28;

  // A read is issued only at a count of TB_READ_MAX or less, so the buffer
  // never holds more than one word beyond it.
  localparam int TAP_COUNT = TB_READ_MAX + 4;

  logic         accept;
  logic         input_clk;
  logic         sample_stage0_valid;
  logic [127:0] sample_stage0_data;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [1:0]   fifo_count;
  logic         sample_stage2_pending;
  logic [1:0][63:0] read_word;

  logic         taps_clk;
  logic [1:0][TAP_COUNT-1:0][15:0] sample_stage3_taps;
  logic [4:0]   sample_stage3_count;
  logic         pending_next;
  logic [4:0]   count_next;

  // Input register
  assign accept = in_valid & in_ready;

  lobatse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_stage0_data <= in_data;
  end

  // Window SRAMs
  lobatse_sram_64x64 u_sram_x (
    .clk           (clk),
    .write_enable  (sample_stage0_valid),
    .write_address (write_pointer),
    .write_data    (sample_stage0_data[63:0]),
    .read_enable   (pending_next),
    .read_address  (read_pointer),
    .read_data     (read_word[0])
  );

  lobatse_sram_64x64 u_sram_y (
    .clk           (clk),
    .write_enable  (sample_stage0_valid),
    .write_address (write_pointer),
    .write_data    (sample_stage0_data[127:64]),
    .read_enable   (pending_next),
    .read_address  (read_pointer),
    .read_data     (read_word[1])
  );

  // Issue and shift select
  //
  // Shift case 0 is no issue, 1 a stuff (3 samples), 2 a normal word (4)
  // and 3 a skip (5)
  logic [1:0] shift_case;

  assign issue = running & (sample_stage3_count >= 5'd8);

  always_comb begin
    if (!issue) begin
      shift_case = 2'd0;
    end else if (slip[0]) begin
      shift_case = 2'd3;
    end else if (slip[1]) begin
      shift_case = 2'd1;
    end else begin
      shift_case = 2'd2;
    end
  end

  // Candidates for every shift
  logic                                  fifo_nonzero;
  logic [3:0][4:0]                       unconsumed;
  logic [3:0][4:0]                       updated_count;
  logic [3:0]                            pending_candidate;
  logic [3:0][1:0][TAP_COUNT-1:0][15:0]  taps_candidate;

  assign fifo_nonzero = fifo_count != 2'd0;

  // Entry i takes read sample k when i - k samples are left after the shift
  function automatic logic [15:0] appended(input logic [4:0] left, input logic [15:0] shifted, input logic [63:0] word, input int i);
    appended = shifted;
    for (int k = 0; k < 4; k++) begin
      if (i >= k && left == 5'(i - k)) begin
        appended = word[16*k +: 16];
      end
    end
  endfunction

  for (genvar c = 0; c < 4; c++) begin : shift
    localparam int CONSUME = (c == 0) ? 0 : c + 2;

    assign unconsumed[c] = sample_stage3_count - 5'(CONSUME);
    assign updated_count[c] = unconsumed[c] + {2'b00, sample_stage2_pending, 2'b00};
    assign pending_candidate[c] = fifo_nonzero & (updated_count[c] <= 5'(TB_READ_MAX));

    for (genvar p = 0; p < 2; p++) begin : side
      for (genvar i = 0; i < TAP_COUNT; i++) begin : entry
        if (CONSUME != 0 && i + CONSUME < TAP_COUNT) begin : moved
          assign taps_candidate[c][p][i] = appended(unconsumed[c], sample_stage3_taps[p][i+CONSUME], read_word[p], i);
        end else begin : kept
          assign taps_candidate[c][p][i] = appended(unconsumed[c], sample_stage3_taps[p][i], read_word[p], i);
        end
      end
    end
  end

  assign pending_next = pending_candidate[shift_case];
  assign count_next = updated_count[shift_case];

  // Tap buffer
  lobatse_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (issue | sample_stage2_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    sample_stage3_taps <= taps_candidate[shift_case];
  end

  for (genvar p = 0; p < 2; p++) begin : polarization
    for (genvar i = 0; i < 8; i++) begin : tap
      assign taps[128*p+16*i +: 16] = sample_stage3_taps[p][i];
    end
  end

  // Window state
  logic [1:0] fifo_next;
  logic [6:0] window_next;

  assign fifo_next = fifo_count + 2'(sample_stage0_valid) - 2'(pending_next);

  // Samples held after this edge, counting the word accepted at it
  assign window_next = 7'(count_next) + 7'({3'(accept) + 3'(fifo_next) + 3'(pending_next), 2'b00});

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_stage0_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      sample_stage2_pending <= 1'b0;
      sample_stage3_count <= '0;
      running <= 1'b0;
      underflow_event <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      sample_stage0_valid <= accept;
      write_pointer <= write_pointer + 6'(sample_stage0_valid);
      read_pointer <= read_pointer + 6'(pending_next);
      fifo_count <= fifo_next;
      sample_stage2_pending <= pending_next;
      sample_stage3_count <= count_next;
      if (running) begin
        running <= sample_stage3_count >= 5'd8;
      end else begin
        running <= sample_stage3_count >= 5'(START_COUNT);
      end
      underflow_event <= running & (sample_stage3_count < 5'd8);
      in_ready <= !reset_next & (window_next <= 7'(W_MAX));
    end
  end

endmodule
