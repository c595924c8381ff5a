// =============================================================================
// bfe_passthru.v : soft-bit bus, two clk cycles west to east
// =============================================================================
module bfe_passthru (
  input  wire         clk,
  input  wire [288:0] pt_in,
  output wire [288:0] pt_out
);

  wire [288:0] crossing;

  // Input stage at the west edge
  bfe_pt_stage #(
    .WIDTH (289)
  ) u_west (
    .clk (clk),
    .d   (pt_in),
    .q   (crossing)
  );

  // Output stage at the east edge
  bfe_pt_stage #(
    .WIDTH (289)
  ) u_east (
    .clk (clk),
    .d   (crossing),
    .q   (pt_out)
  );

endmodule
