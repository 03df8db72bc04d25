// Shift test on the placed netlist: all 16 chains at once, test_mode and scan_en high
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lobatse_tr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [16];
  logic [15:0] applied [MAX_CYCLES];
  logic [15:0] observed [MAX_CYCLES];
  int cycles;
  int failures;
  bit [31:0] state = 32'h1d87_2b41;

  // Bits of one chain that match the input delay cycles earlier, optionally inverted
  function automatic int agreeing(int chain, int delay, bit invert);
    int count = 0;
    for (int m = delay; m < cycles; m++) begin
      if (observed[m][chain] === (applied[m - delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int value;
    int longest;

    // Chain lengths from the trace
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  shift_setup            no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  shift_setup            cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < 16; chain++) begin
      if ($fscanf(file, "%d %d", index, value) != 2 || index != chain) begin
        $display("FAIL  shift_setup            line %0d of %s unparsed", chain + 1, path);
        $finish;
      end
      length[chain] = value;
      if (value > longest) begin
        longest = value;
      end
    end
    $fclose(file);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  shift_setup            %0d cycles needed, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Shift: xorshift pattern in, scan_out sampled before each edge
    for (int m = 0; m < cycles; m++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[15:0];
      applied[m] = scan_in;
      #(PERIOD / 2);
      observed[m] = scan_out;
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end

    // Every chain gives back its input exactly length cycles later
    failures = 0;
    for (int chain = 0; chain < 16; chain++) begin
      int compared;
      int good;
      string found;
      compared = length[chain] >= 0 ? cycles - length[chain] : 0;
      good = length[chain] >= 0 ? agreeing(chain, length[chain], 1'b0) : 0;
      if (length[chain] >= 0 && good == compared) begin
        $display("PASS  shift_chain            chain %0d, %0d of %0d bits out %0d cycles after they went in",
                 chain, good, compared, length[chain]);
        continue;
      end
      found = "no delay up to the pattern length matches";
      for (int delay = 0; delay + MARGIN / 2 <= cycles; delay++) begin
        if (agreeing(chain, delay, 1'b0) == cycles - delay) begin
          found = $sformatf("the data comes out after %0d cycles", delay);
          break;
        end
        if (agreeing(chain, delay, 1'b1) == cycles - delay) begin
          found = $sformatf("the data comes out inverted after %0d cycles", delay);
          break;
        end
      end
      if (length[chain] < 0) begin
        $display("FAIL  shift_chain            chain %0d, not traced, %s", chain, found);
      end else begin
        $display("FAIL  shift_chain            chain %0d, %0d of %0d bits right after %0d cycles, %s",
                 chain, good, compared, length[chain], found);
      end
      failures++;
    end
    $display("scan_shift_tb: %0d cycles at %.1f ns, %0d chains failed", cycles, PERIOD, failures);
    $finish;
  end

endmodule
