// =============================================================================
// asap7_seq_2state.v : two-state sequential cells for Verilator
// =============================================================================

// The kit's sequential models carry notifiers and delayed pins that Verilator
// turns into one trigger per flop, which does not build at the size of the
// top. These models keep only the function. Combinational cells still come
// from the kit.
`define BFE_SCAN_FLOP(name)                                                 \
module name (output reg QN, input D, input SE, input SI, input CLK);        \
  always @(posedge CLK) QN <= ~(SE ? SI : D);                               \
endmodule

// Plain flops of the reset synchronizers, which stay off the chains
`define BFE_FLOP(name)                                                      \
module name (output reg QN, input D, input CLK);                            \
  always @(posedge CLK) QN <= ~D;                                           \
endmodule

// Both latches are open while CLK is low
`define BFE_LATCH(name)                                                     \
module name (output reg Q, input D, input CLK);                             \
  always @(*) if (!CLK) Q = D;                                              \
endmodule

`define BFE_CLOCK_GATE(name)                                                \
module name (output GCLK, input ENA, input SE, input CLK);                  \
  reg enable;                                                               \
  always @(*) if (!CLK) enable = ENA | SE;                                  \
  assign GCLK = CLK & enable;                                               \
endmodule

// Scan flops
`BFE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`BFE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`BFE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`BFE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`BFE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`BFE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`BFE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`BFE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`BFE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// Reset synchronizer flops
`BFE_FLOP(DFFHQNx1_ASAP7_75t_R)
`BFE_FLOP(DFFHQNx2_ASAP7_75t_R)
`BFE_FLOP(DFFHQNx3_ASAP7_75t_R)

// Lockup latches, in every size that timing repair may choose
`BFE_LATCH(DLLx1_ASAP7_75t_R)
`BFE_LATCH(DLLx1_ASAP7_75t_L)
`BFE_LATCH(DLLx1_ASAP7_75t_SL)
`BFE_LATCH(DLLx2_ASAP7_75t_R)
`BFE_LATCH(DLLx2_ASAP7_75t_L)
`BFE_LATCH(DLLx2_ASAP7_75t_SL)
`BFE_LATCH(DLLx3_ASAP7_75t_R)
`BFE_LATCH(DLLx3_ASAP7_75t_L)
`BFE_LATCH(DLLx3_ASAP7_75t_SL)

// Clock gates
`BFE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`BFE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`BFE_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`BFE_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`BFE_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`BFE_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`BFE_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`BFE_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`BFE_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`BFE_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`BFE_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
