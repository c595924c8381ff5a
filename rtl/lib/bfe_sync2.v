// =============================================================================
// bfe_sync2.v : two-flop synchronizer
// =============================================================================
module bfe_sync2 (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  // No reset, so that the first stage feeds only the second
  always @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
