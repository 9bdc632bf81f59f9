// The smallest case of a clock gate held open by scan enable: one kit clock gate and one scan flop,
// with scan enable on the gate's test enable and the flop's select, as in the tile.
module gate_and_register (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  input  wire d,
  input  wire si,
  output wire qn
);
  wire gated_clk;
  ICGx3_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_register (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(si), .QN(qn));
endmodule
