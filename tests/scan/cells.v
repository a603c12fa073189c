// Scan simulation cell models

`timescale 1ns/1ps

// Scan flops
// QN switches 20 ps after the clock edge. The kit's models switch in zero
// time, so a flop on a deeper clock branch would capture its neighbour's new
// value in the same time step and the chain would lose a bit. The runner
// renames every SDFH cell of the netlist to these, since Icarus cannot
// override a module of the kit's files.
module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

// Line-buffer SRAM
// Read data stays at zero. A shifting flop never captures it, and the kit's
// model prints a warning on each access while its address is still unknown.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = 128'b0;
endmodule
