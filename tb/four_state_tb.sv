// Four-state check: no control output is unknown once a reset has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.889;
  localparam real HIGH_NS = 0.444;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 7;
  localparam int RUN_CYCLES = 120;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [1:0]   out_slip;
  logic [159:0] out_data;
  logic         ret_valid;
  logic [79:0]  ret_data;
  logic         dec_valid;
  logic [23:0]  dec_data;
  logic [255:0] pt_in;
  logic [255:0] pt_out;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lobatse_tr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_slip      (out_slip),
    .out_data      (out_data),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, AXI clock rising with every second clk edge
  logic axi_edge_next;

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    axi_edge_next = 1'b1;
    #(PERIOD_NS);
    forever begin
      clk = 1'b1;
      s_axi_aclk = axi_edge_next;
      axi_edge_next = !axi_edge_next;
      #(HIGH_NS);
      clk = 1'b0;
      #(PERIOD_NS - HIGH_NS);
    end
  end

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  int unknowns;
  int stalls;
  int checked;
  bit checking;
  string phase;

  // Control outputs, judged between edges while checking is on
  // The reduction is compared with x because $isunknown of a concatenation
  // reports unknown for known operands in Icarus 13.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ((^{in_ready, out_valid, out_slip}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("UNKNOWN %s at %0t: in_ready %b out_valid %b out_slip %b", phase, $time, in_ready, out_valid, out_slip);
        end
      end
      if ((^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("UNKNOWN %s at %0t: awready %b wready %b bvalid %b arready %b rvalid %b", phase, $time,
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        end
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_NS);
      in_data = {4{$urandom}};
      ret_data = {3{$urandom}};
      dec_data = $urandom;
      pt_in = {8{$urandom}};
    end
  endtask

  // AXI accesses start just after an AXI edge and last whole AXI cycles
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge s_axi_aclk);
    #(DRIVE_NS);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge s_axi_aclk);
    for (int wait_edges = 0; !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1); wait_edges++) begin
      if (wait_edges == 16) begin
        stalls++;
        $display("STALL %s: write to %h not accepted", phase, address);
        break;
      end
      @(posedge s_axi_aclk);
    end
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (3) @(posedge s_axi_aclk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge s_axi_aclk);
    #(DRIVE_NS);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge s_axi_aclk);
    for (int wait_edges = 0; s_axi_arready !== 1'b1; wait_edges++) begin
      if (wait_edges == 16) begin
        stalls++;
        $display("STALL %s: read of %h not accepted", phase, address);
        break;
      end
      @(posedge s_axi_aclk);
    end
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    repeat (3) @(posedge s_axi_aclk);
  endtask

  // Traffic after each reset: samples, returns, a write and a read
  task automatic traffic();
    fork
      cycles(RUN_CYCLES);
      begin
        axi_write(12'h004, 32'h1);
        axi_write(12'h008, 32'h100);
        axi_read(12'h000);
        axi_read(12'h024);
      end
    join
  endtask

  initial begin
    unknowns = 0;
    stalls = 0;
    checked = 0;
    checking = 1'b0;
    phase = "both";

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    ret_valid = 1'b0;
    ret_data = '0;
    dec_valid = 1'b0;
    dec_data = '0;
    pt_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // Both resets
    cycles(SETTLE_CYCLES);
    checking = 1'b1;
    cycles(RESET_CYCLES - SETTLE_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    in_valid = 1'b1;
    ret_valid = 1'b1;
    dec_valid = 1'b1;
    traffic();

    // Main reset alone
    phase = "main";
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    traffic();

    // AXI reset alone
    phase = "axi";
    s_axi_aresetn = 1'b0;
    cycles(RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    traffic();

    if (unknowns == 0 && stalls == 0 && checked > 0) begin
      $display("FOUR STATE PASS: %0d cycles, no unknown control output", checked);
    end
    else begin
      $display("FOUR STATE FAIL: %0d unknown control outputs in %0d cycles, %0d AXI stalls", unknowns, checked, stalls);
    end
    $finish;
  end

  initial begin
    #(20000 * PERIOD_NS);
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
