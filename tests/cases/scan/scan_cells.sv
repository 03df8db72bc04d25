// Sequential ASAP7 cells for the shift run, after the Liberty functions
`timescale 1ns/1ps

// The kit's flop models have no clock-to-output delay, so a flop behind a
// clock gate or clock buffer would sample its neighbour's new value. These
// models give every flop output 20 ps to keep the shift free of races.

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #0.02 ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)

// Black boxes for the SRAMs, whose outputs play no part in shifting
module fakeregfile_64x64 (
  input wclk, input rclk, input wen_in, input ren_in,
  input [5:0] waddr_in, input [5:0] raddr_in,
  input [63:0] wdata_in, input [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

module fakeregfile_128x64 (
  input wclk, input rclk, input wen_in, input ren_in,
  input [6:0] waddr_in, input [6:0] raddr_in,
  input [63:0] wdata_in, input [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
