// AXI4-Lite slave with the configuration on s_axi_aclk and the status and
// counters on clk. Every s_axi_aclk edge is also a clk edge, so the two domains
// meet as one synchronous design: configuration fields go straight to the
// datapath and clk-domain values are sampled straight into the read data.
// Preset and clear requests cross as one-AXI-cycle pulses that the clk domain
// acts on at their first clk edge.
module lobatse_registers (
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         axi_reset,
  input  logic         clk,
  input  logic         main_reset,
  input  logic         main_reset_next,
  input  logic         main_reset_next_synced,
  input  logic         test_mode,
  input  logic         scan_en,

  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         loop_enable,
  output logic         decision_source,
  output logic signed [15:0] kp,
  output logic signed [15:0] ki,
  output logic [14:0]  blend_weight,
  output logic [3:0]   rate_select,
  output logic [255:0] weight_table,
  output logic [6:0]   decision_delay,
  output logic [15:0]  lock_threshold,

  input  logic         skip_event,
  input  logic         stuff_event,
  input  logic         underflow_event,
  input  logic         running,
  input  logic [31:0]  integrator,
  input  logic         lock,
  output logic         freq_preset,
  output logic [31:0]  freq_preset_value
);

  localparam logic [31:0] IDENTITY = 32'h4C54_5201;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID              = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL         = 10'h001;
  localparam logic [9:0] ADDRESS_KP              = 10'h002;
  localparam logic [9:0] ADDRESS_KI              = 10'h003;
  localparam logic [9:0] ADDRESS_BLEND           = 10'h004;
  localparam logic [9:0] ADDRESS_RATE_SELECT     = 10'h005;
  localparam logic [9:0] ADDRESS_DECISION_DELAY  = 10'h006;
  localparam logic [9:0] ADDRESS_LOCK_THRESHOLD  = 10'h007;
  localparam logic [9:0] ADDRESS_FREQ_OFFSET     = 10'h008;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h009;
  localparam logic [9:0] ADDRESS_SKIP_COUNT      = 10'h00A;
  localparam logic [9:0] ADDRESS_STUFF_COUNT     = 10'h00B;
  localparam logic [9:0] ADDRESS_UNDERFLOW_COUNT = 10'h00C;
  localparam logic [5:0] ADDRESS_WEIGHT_BLOCK    = 6'h01;

  localparam logic [14:0] BLEND_MAX = 15'd16384;
  localparam logic [6:0]  DELAY_MIN = 7'd2;
  localparam logic [6:0]  DELAY_MAX = 7'd110;

  function automatic logic [15:0] merge_halfword(input logic [15:0] old_value, input logic [15:0] new_value, input logic [1:0] strobe);
    return {strobe[1] ? new_value[15:8] : old_value[15:8], strobe[0] ? new_value[7:0] : old_value[7:0]};
  endfunction

  // AXI reset at the pin
  // The synchronized reset arrives two AXI edges after the pin. The responses
  // are dropped at the first edge that samples the pin low, and no transfer is
  // taken at the edge after it, so the pin also reaches these three flops.
  // bvalid and rvalid see only the assertion. At the release they are already
  // low and no transfer can be taken, so their inputs stay low. The idle flop
  // samples the release too, but it acts only through the idle term, which the
  // synchronized reset holds at the next AXI edge.
  logic axi_reset_sampled;
  logic axi_idle;

  always_ff @(posedge s_axi_aclk) begin
    axi_reset_sampled <= !s_axi_aresetn;
  end

  assign axi_idle = axi_reset || axi_reset_sampled;

  // Write channel
  // FREQ_OFFSET and STATUS writes act on clk at the edge after the AXI edge
  // that takes them, so they wait while the main reset is active there.
  // The synchronizer's look-ahead changes at odd clk edges and has one clk
  // period less the port budget to awready and wready. It enters a library
  // AND-OR-invert gate as its only late input, without the test bypass,
  // which goes into the early term. Synthesis restructures any other form of
  // this logic and puts the look-ahead two or three gates from the ports.
  logic       bvalid;
  logic       write_taken;
  logic [9:0] write_word;
  logic       write_to_clk;

  logic write_refused;
  logic write_to_clk_functional;

  assign write_word = s_axi_awaddr[11:2];
  assign write_to_clk = write_word == ADDRESS_FREQ_OFFSET || write_word == ADDRESS_STATUS;
  assign write_refused = !(s_axi_awvalid && s_axi_wvalid) || bvalid || axi_idle || (write_to_clk && test_mode && main_reset_next);
  assign write_to_clk_functional = write_to_clk && !test_mode;

  AOI21x1_ASAP7_75t_R u_write_taken (
    .A1 (write_to_clk_functional),
    .A2 (main_reset_next_synced),
    .B  (write_refused),
    .Y  (write_taken)
  );

  assign s_axi_awready = write_taken;
  assign s_axi_wready = write_taken;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = 2'b00;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset || !s_axi_aresetn) begin
      bvalid <= 1'b0;
    end else if (write_taken) begin
      bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Write selects
  logic        write_control;
  logic        write_kp;
  logic        write_ki;
  logic        write_blend;
  logic        write_rate_select;
  logic        write_decision_delay;
  logic        write_lock_threshold;
  logic        write_freq_offset;
  logic        write_status;
  logic [15:0] write_weight;

  assign write_control = write_taken && write_word == ADDRESS_CONTROL;
  assign write_kp = write_taken && write_word == ADDRESS_KP;
  assign write_ki = write_taken && write_word == ADDRESS_KI;
  assign write_blend = write_taken && write_word == ADDRESS_BLEND;
  assign write_rate_select = write_taken && write_word == ADDRESS_RATE_SELECT;
  assign write_decision_delay = write_taken && write_word == ADDRESS_DECISION_DELAY;
  assign write_lock_threshold = write_taken && write_word == ADDRESS_LOCK_THRESHOLD;
  assign write_freq_offset = write_taken && write_word == ADDRESS_FREQ_OFFSET;
  assign write_status = write_taken && write_word == ADDRESS_STATUS;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_weight[i] = write_taken && write_word == {ADDRESS_WEIGHT_BLOCK, i[3:0]};
    end
  end

  // CONTROL
  logic control_clk;

  lobatse_clock_gate u_control_gate (
    .clk         (s_axi_aclk),
    .enable      (write_control || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (axi_reset) begin
      loop_enable <= 1'b0;
      decision_source <= 1'b0;
    end else if (s_axi_wstrb[0]) begin
      loop_enable <= s_axi_wdata[0];
      decision_source <= s_axi_wdata[1];
    end
  end

  // KP
  logic kp_clk;

  lobatse_clock_gate u_kp_gate (
    .clk         (s_axi_aclk),
    .enable      (write_kp || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (kp_clk)
  );

  always_ff @(posedge kp_clk) begin
    if (axi_reset) begin
      kp <= '0;
    end else begin
      kp <= merge_halfword(kp, s_axi_wdata[15:0], s_axi_wstrb[1:0]);
    end
  end

  // KI
  logic ki_clk;

  lobatse_clock_gate u_ki_gate (
    .clk         (s_axi_aclk),
    .enable      (write_ki || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (ki_clk)
  );

  always_ff @(posedge ki_clk) begin
    if (axi_reset) begin
      ki <= '0;
    end else begin
      ki <= merge_halfword(ki, s_axi_wdata[15:0], s_axi_wstrb[1:0]);
    end
  end

  // BLEND, clamped to 16384
  logic        blend_clk;
  logic [14:0] blend_merged;

  assign blend_merged[14:8] = s_axi_wstrb[1] ? s_axi_wdata[14:8] : blend_weight[14:8];
  assign blend_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : blend_weight[7:0];

  lobatse_clock_gate u_blend_gate (
    .clk         (s_axi_aclk),
    .enable      (write_blend || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (axi_reset) begin
      blend_weight <= 15'h2000;
    end else if (blend_merged > BLEND_MAX) begin
      blend_weight <= BLEND_MAX;
    end else begin
      blend_weight <= blend_merged;
    end
  end

  // RATE_SELECT
  logic rate_select_clk;

  lobatse_clock_gate u_rate_select_gate (
    .clk         (s_axi_aclk),
    .enable      (write_rate_select || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (rate_select_clk)
  );

  always_ff @(posedge rate_select_clk) begin
    if (axi_reset) begin
      rate_select <= '0;
    end else if (s_axi_wstrb[0]) begin
      rate_select <= s_axi_wdata[3:0];
    end
  end

  // DECISION_DELAY, clamped to 2..110
  logic decision_delay_clk;

  lobatse_clock_gate u_decision_delay_gate (
    .clk         (s_axi_aclk),
    .enable      (write_decision_delay || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (decision_delay_clk)
  );

  always_ff @(posedge decision_delay_clk) begin
    if (axi_reset) begin
      decision_delay <= 7'h20;
    end else if (s_axi_wstrb[0]) begin
      if (s_axi_wdata[6:0] < DELAY_MIN) begin
        decision_delay <= DELAY_MIN;
      end else if (s_axi_wdata[6:0] > DELAY_MAX) begin
        decision_delay <= DELAY_MAX;
      end else begin
        decision_delay <= s_axi_wdata[6:0];
      end
    end
  end

  // LOCK_THRESHOLD
  logic lock_threshold_clk;

  lobatse_clock_gate u_lock_threshold_gate (
    .clk         (s_axi_aclk),
    .enable      (write_lock_threshold || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (lock_threshold_clk)
  );

  always_ff @(posedge lock_threshold_clk) begin
    if (axi_reset) begin
      lock_threshold <= 16'h0400;
    end else begin
      lock_threshold <= merge_halfword(lock_threshold, s_axi_wdata[15:0], s_axi_wstrb[1:0]);
    end
  end

  // WEIGHT table
  for (genvar i = 0; i < 16; i++) begin : g_weight
    logic        weight_clk;
    logic [15:0] weight;

    lobatse_clock_gate u_weight_gate (
      .clk         (s_axi_aclk),
      .enable      (write_weight[i] || axi_reset),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (axi_reset) begin
        weight <= 16'h4000;
      end else begin
        weight <= merge_halfword(weight, s_axi_wdata[15:0], s_axi_wstrb[1:0]);
      end
    end

    assign weight_table[16*i +: 16] = weight;
  end

  // FREQ_OFFSET write, kept with its strobes
  // The merge with the integrator is done on clk at the load edge. A partial
  // write then keeps the other bytes of I as they are at that edge.
  logic        preset_clk;
  logic [31:0] preset_data;
  logic [3:0]  preset_strobe;

  lobatse_clock_gate u_preset_gate (
    .clk         (s_axi_aclk),
    .enable      (write_freq_offset),
    .test_enable (scan_en),
    .gated_clk   (preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    preset_data <= s_axi_wdata;
    preset_strobe <= s_axi_wstrb;
  end

  assign freq_preset_value[31:16] = merge_halfword(integrator[31:16], preset_data[31:16], preset_strobe[3:2]);
  assign freq_preset_value[15:0] = merge_halfword(integrator[15:0], preset_data[15:0], preset_strobe[1:0]);

  // Request pulses, one AXI cycle long
  logic preset_pulse;
  logic clear_pulse;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      preset_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      preset_pulse <= write_freq_offset;
      clear_pulse <= write_status && s_axi_wstrb[0] && s_axi_wdata[1];
    end
  end

  // First clk edge of each pulse
  // These delay flops have no reset on purpose. A pulse whose first edge
  // falls in a main reset must not act at its second edge after the release.
  logic preset_pulse_delayed;
  logic clear_pulse_delayed;
  logic underflow_clear;

  always_ff @(posedge clk) begin
    preset_pulse_delayed <= preset_pulse;
    clear_pulse_delayed <= clear_pulse;
  end

  assign freq_preset = preset_pulse && !preset_pulse_delayed;
  assign underflow_clear = clear_pulse && !clear_pulse_delayed;

  // Sticky underflow
  // The events are registered one edge after the edge they stand for. The
  // visible bit and the counts fold in the pending event to keep that timing.
  logic underflow_sticky;
  logic underflow_status;

  assign underflow_status = underflow_sticky || underflow_event;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      underflow_sticky <= 1'b0;
    end else if (underflow_clear) begin
      underflow_sticky <= 1'b0;
    end else begin
      underflow_sticky <= underflow_status;
    end
  end

  // Event counters
  logic [15:0] skip_count;
  logic [15:0] stuff_count;
  logic [15:0] underflow_count;

  lobatse_event_counter u_skip_counter (
    .clk     (clk),
    .reset   (main_reset),
    .scan_en (scan_en),
    .event_in (skip_event),
    .count   (skip_count)
  );

  lobatse_event_counter u_stuff_counter (
    .clk     (clk),
    .reset   (main_reset),
    .scan_en (scan_en),
    .event_in (stuff_event),
    .count   (stuff_count)
  );

  lobatse_event_counter u_underflow_counter (
    .clk     (clk),
    .reset   (main_reset),
    .scan_en (scan_en),
    .event_in (underflow_event),
    .count   (underflow_count)
  );

  // Read channel
  logic        rvalid;
  logic        read_taken;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_clk;

  assign read_word = s_axi_araddr[11:2];
  assign read_taken = s_axi_arvalid && !rvalid && !axi_idle;
  assign s_axi_arready = !rvalid && !axi_idle;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset || !s_axi_aresetn) begin
      rvalid <= 1'b0;
    end else if (read_taken) begin
      rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_comb begin
    read_value = '0;
    if (read_word[9:4] == ADDRESS_WEIGHT_BLOCK) begin
      read_value[15:0] = weight_table[16*read_word[3:0] +: 16];
    end else begin
      case (read_word)
        ADDRESS_ID:              read_value = IDENTITY;
        ADDRESS_CONTROL:         read_value[1:0] = {decision_source, loop_enable};
        ADDRESS_KP:              read_value[15:0] = kp;
        ADDRESS_KI:              read_value[15:0] = ki;
        ADDRESS_BLEND:           read_value[14:0] = blend_weight;
        ADDRESS_RATE_SELECT:     read_value[3:0] = rate_select;
        ADDRESS_DECISION_DELAY:  read_value[6:0] = decision_delay;
        ADDRESS_LOCK_THRESHOLD:  read_value[15:0] = lock_threshold;
        ADDRESS_FREQ_OFFSET:     read_value = integrator;
        ADDRESS_STATUS:          read_value[2:0] = {running, underflow_status, lock};
        ADDRESS_SKIP_COUNT:      read_value[15:0] = skip_count;
        ADDRESS_STUFF_COUNT:     read_value[15:0] = stuff_count;
        ADDRESS_UNDERFLOW_COUNT: read_value[15:0] = underflow_count;
        default:                 read_value = '0;
      endcase
    end
  end

  lobatse_clock_gate u_read_gate (
    .clk         (s_axi_aclk),
    .enable      (read_taken || axi_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
