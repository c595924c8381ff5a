// =============================================================================
// icgx1_model.v : behavioural clock gate for four-state simulation
// =============================================================================
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  // Latch transparent while the clock is low
  always @(*) begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
