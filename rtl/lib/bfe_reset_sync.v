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

  // Asynchronous assertion, synchronous release
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // The reset pin drives the logic directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_stage_n;

endmodule
