// Original window against the copy with the no-issue read compare mutated
module window_miter (
  input logic         clk,
  input logic         reset,
  input logic         reset_next,
  input logic         scan_en,
  input logic         in_valid,
  input logic [127:0] in_data,
  input logic [1:0]   slip
);

  logic         original_in_ready;
  logic         original_issue;
  logic [255:0] original_taps;
  logic         original_running;
  logic         original_underflow;
  logic         mutant_in_ready;
  logic         mutant_issue;
  logic [255:0] mutant_taps;
  logic         mutant_running;
  logic         mutant_underflow;

  lobatse_window original (
    .clk             (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (original_in_ready),
    .slip            (slip),
    .issue           (original_issue),
    .taps            (original_taps),
    .running         (original_running),
    .underflow_event (original_underflow)
  );

  lobatse_window_mutant mutant (
    .clk             (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (mutant_in_ready),
    .slip            (slip),
    .issue           (mutant_issue),
    .taps            (mutant_taps),
    .running         (mutant_running),
    .underflow_event (mutant_underflow)
  );

  // Both copies start from any state with the main reset asserted
  logic started = 1'b0;

  clock_steps u_clock_steps (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (reset);
    end
  end

  // Ports
  //
  // Tap-buffer entries at or above the count can differ between the copies.
  // The interpolator loads the taps only at an issue, when entries 0 to 7 lie
  // below the count, or during a reset that also clears its valid bits, so we
  // compare the taps only at an issue.
  always_comb begin
    if (started) begin
      assert (original_in_ready == mutant_in_ready);
      assert (original_issue == mutant_issue);
      assert (original_running == mutant_running);
      assert (original_underflow == mutant_underflow);
      if (original_issue) begin
        assert (original_taps == mutant_taps);
      end
    end
  end

  // Window state of both copies
  logic                   original_stage0_valid;
  logic [127:0]           original_stage0_data;
  logic [5:0]             original_write_pointer;
  logic [5:0]             original_read_pointer;
  logic [1:0]             original_fifo;
  logic                   original_pending;
  logic [4:0]             original_count;
  logic [1:0][63:0]       original_word;
  logic [1:0][19:0][15:0] original_buffer;
  logic                   mutant_stage0_valid;
  logic [127:0]           mutant_stage0_data;
  logic [5:0]             mutant_write_pointer;
  logic [5:0]             mutant_read_pointer;
  logic [1:0]             mutant_fifo;
  logic                   mutant_pending;
  logic [4:0]             mutant_count;
  logic [1:0][63:0]       mutant_word;
  logic [1:0][19:0][15:0] mutant_buffer;

  assign original_stage0_valid = original.sample_stage0_valid;
  assign original_stage0_data = original.sample_stage0_data;
  assign original_write_pointer = original.write_pointer;
  assign original_read_pointer = original.read_pointer;
  assign original_fifo = original.fifo_count;
  assign original_pending = original.sample_stage2_pending;
  assign original_count = original.sample_stage3_count;
  assign original_word = original.read_word;
  assign original_buffer = original.sample_stage3_taps;
  assign mutant_stage0_valid = mutant.sample_stage0_valid;
  assign mutant_stage0_data = mutant.sample_stage0_data;
  assign mutant_write_pointer = mutant.write_pointer;
  assign mutant_read_pointer = mutant.read_pointer;
  assign mutant_fifo = mutant.fifo_count;
  assign mutant_pending = mutant.sample_stage2_pending;
  assign mutant_count = mutant.sample_stage3_count;
  assign mutant_word = mutant.read_word;
  assign mutant_buffer = mutant.sample_stage3_taps;

  // Reachable states of the original
  logic [2:0] original_waiting;
  logic [6:0] original_total;

  assign original_waiting = 3'(original_fifo) + 3'(original_stage0_valid);
  assign original_total = 7'(original_count) + 7'({original_waiting + 3'(original_pending), 2'b00});

  always_comb begin
    if (started) begin
      assert (original_write_pointer - original_read_pointer == 6'(original_fifo));
      assert (original_fifo <= 2'd2);
      assert (original_count <= 5'd19);
      assert (original_count + {original_pending, 2'b00} <= 5'd20);
      if (original_running) begin
        assert (original_count + {original_pending, 2'b00} >= 5'd3);
      end else begin
        assert (original_count <= 5'd15);
        assert (original_waiting <= 3'd2);
      end
      if (original_in_ready) begin
        assert (original_waiting <= 3'd2);
      end
      if (original_fifo == 2'd2) begin
        assert (original_total <= 7'd31);
      end
    end
  end

  // Divergence
  //
  // At a restart with 13 to 15 samples and a read pending, the mutant can
  // move one word a stage ahead of the original. The word is then read by the
  // mutant and still in the original's FIFO, or appended by the mutant and
  // still pending in the original, or appended with the next word already
  // read by the mutant.
  logic aligned;
  logic read_ahead;
  logic append_ahead;
  logic both_ahead;

  assign aligned = mutant_fifo == original_fifo && mutant_pending == original_pending &&
                   mutant_count == original_count && mutant_read_pointer == original_read_pointer;

  assign read_ahead = original_running && !original_pending && mutant_pending &&
                      original_fifo != 2'd0 && mutant_fifo == original_fifo - 2'd1 &&
                      mutant_count == original_count && original_count >= 5'd17 &&
                      mutant_read_pointer == original_read_pointer + 6'd1;

  assign append_ahead = original_running && original_pending && !mutant_pending &&
                        mutant_fifo == original_fifo &&
                        mutant_count == original_count + 5'd4 && original_count >= 5'd10 &&
                        mutant_read_pointer == original_read_pointer;

  assign both_ahead = original_running && original_pending && mutant_pending &&
                      original_fifo != 2'd0 && mutant_fifo == original_fifo - 2'd1 &&
                      mutant_count == original_count + 5'd4 && original_count >= 5'd11 && original_count <= 5'd12 &&
                      (original_fifo != 2'd2 || (original_count == 5'd12 && !original_stage0_valid)) &&
                      mutant_read_pointer == original_read_pointer + 6'd1;

  always_comb begin
    if (started) begin
      assert (mutant_stage0_valid == original_stage0_valid);
      assert (mutant_stage0_data == original_stage0_data);
      assert (mutant_write_pointer == original_write_pointer);
      assert (aligned || read_ahead || append_ahead || both_ahead);
    end
  end

  // Samples held by both copies
  for (genvar p = 0; p < 2; p++) begin : side
    for (genvar i = 0; i < 20; i++) begin : entry
      always_comb begin
        if (started && i < original_count) begin
          assert (mutant_buffer[p][i] == original_buffer[p][i]);
        end
      end
    end

    // The word pending in the original sits above its count in the mutant
    for (genvar k = 0; k < 4; k++) begin : sample
      always_comb begin
        if (started && (append_ahead || both_ahead)) begin
          assert (mutant_buffer[p][original_count + 5'(k)] == original_word[p][16*k +: 16]);
        end
      end
    end
  end

  // Words in flight
  //
  // The original's FIFO holds at most two words, and the mutant reads only
  // words that are still in it.
  logic [1:0][1:0][63:0] original_queue;
  logic [1:0][1:0][63:0] mutant_queue;

  for (genvar k = 0; k < 2; k++) begin : queue
    assign original_queue[k][0] = original.u_sram_x.u_macro.memory[original_read_pointer + 6'(k)];
    assign original_queue[k][1] = original.u_sram_y.u_macro.memory[original_read_pointer + 6'(k)];
    assign mutant_queue[k][0] = mutant.u_sram_x.u_macro.memory[original_read_pointer + 6'(k)];
    assign mutant_queue[k][1] = mutant.u_sram_y.u_macro.memory[original_read_pointer + 6'(k)];

    always_comb begin
      if (started && k < original_fifo) begin
        assert (mutant_queue[k] == original_queue[k]);
      end
    end
  end

  always_comb begin
    if (started) begin
      if (aligned && original_pending) begin
        assert (mutant_word == original_word);
      end
      if (read_ahead || both_ahead) begin
        assert (mutant_word == original_queue[0]);
      end
    end
  end

endmodule

// Clock gate cell of the kit, with the enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
