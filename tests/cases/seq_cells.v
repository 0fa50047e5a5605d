// -----------------------------------------------------------------------------
// seq_cells.v
// Scan flop, flop and clock gate models for shift simulation
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The clock tree runs without delay in simulation, so every flop output moves
// 10 ps after its edge; a flop on a later leaf would otherwise take the new
// value of its chain neighbour in the same time step.

// =============================================================================
// Scan flops
// =============================================================================

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

// =============================================================================
// Plain flops
// =============================================================================

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

// =============================================================================
// Clock gate
// =============================================================================

// The enable latch is open while CLK is low, so GCLK takes whole high phases.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
