// =============================================================================
// bfe_pt_stage.v : one register stage of the pass-through bus
// =============================================================================
module bfe_pt_stage #(
  parameter WIDTH = 289
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule
