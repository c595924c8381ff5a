// =============================================================================
// asap7_scan_cells.v : LVT and SLVT sequential cells over the kit's RVT models
// =============================================================================
`timescale 1ns/10ps

// The kit's models switch QN in the same time step as the clock edge, and a
// flop behind a clock gate sees that edge a few delta cycles after a flop on
// clk. QN is therefore delayed by 50 ps, so that no bit runs through two
// flops of a chain on one edge.
`define BFE_SCAN_FLOP(name, model)                                         \
module name (output QN, input D, input SE, input SI, input CLK);            \
  wire model_qn;                                                            \
  model u_model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));        \
  assign #0.05 QN = model_qn;                                               \
endmodule

`define BFE_LATCH(name, model)                                              \
module name (output Q, input D, input CLK);                                 \
  model u_model (.Q(Q), .D(D), .CLK(CLK));                                  \
endmodule

`define BFE_CLOCK_GATE(name, model)                                         \
module name (output GCLK, input ENA, input SE, input CLK);                  \
  model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));               \
endmodule

// Scan flops
`BFE_SCAN_FLOP(SDFHx1_ASAP7_75t_L,  SDFHx1_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx2_ASAP7_75t_L,  SDFHx2_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx3_ASAP7_75t_L,  SDFHx3_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx4_ASAP7_75t_L,  SDFHx4_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL, SDFHx1_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL, SDFHx2_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL, SDFHx3_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL, SDFHx4_ASAP7_75t_R)

// Lockup latches
`BFE_LATCH(DLLx1_ASAP7_75t_L,  DLLx1_ASAP7_75t_R)
`BFE_LATCH(DLLx1_ASAP7_75t_SL, DLLx1_ASAP7_75t_R)
`BFE_LATCH(DLLx2_ASAP7_75t_L,  DLLx2_ASAP7_75t_R)
`BFE_LATCH(DLLx2_ASAP7_75t_SL, DLLx2_ASAP7_75t_R)
`BFE_LATCH(DLLx3_ASAP7_75t_L,  DLLx3_ASAP7_75t_R)
`BFE_LATCH(DLLx3_ASAP7_75t_SL, DLLx3_ASAP7_75t_R)

// Clock gates
`BFE_CLOCK_GATE(ICGx1_ASAP7_75t_L,  ICGx1_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx1_ASAP7_75t_SL, ICGx1_ASAP7_75t_R)
