// =============================================================================
// bfe_reset_sync.v : reset synchronizer with test bypass
// =============================================================================
module bfe_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg first_stage_n;
  reg second_stage_n;

  // Assertion and release both pass two stages, so that the ready registers
  // behind this synchronizer never sample a reset edge inside their setup
  // window and cannot present a metastable ready to a running neighbour.
  always @(posedge clk) begin
    first_stage_n <= rst_in_n;
    second_stage_n <= first_stage_n;
  end

  // The reset pin drives the logic directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_stage_n;

endmodule
