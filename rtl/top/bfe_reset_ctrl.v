// =============================================================================
// bfe_reset_ctrl.v : staged resets and tile reset tree
// =============================================================================
module bfe_reset_ctrl #(
  parameter NUM_TILES = 12
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 pclk,
  input  wire                 presetn,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire                 engine_clear,
  input  wire                 tile_cancel,
  output wire                 core_port_rst_n,
  output reg                  core_rst_n,
  output reg                  engine_rst_n,
  output reg  [NUM_TILES-1:0] tile_rst_n,
  output wire                 apb_port_rst_n,
  output reg                  apb_rst_n,
  output wire                 apb_core_rst_n,
  output wire                 gate_test
);

  reg tile_root_n;

  // Synchronizers
  bfe_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_port_rst_n)
  );

  bfe_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_port_rst_n)
  );

  // presetn is also sampled on clk, so that the core sees its release within
  // two clk cycles, before the APB logic leaves its reset
  bfe_reset_sync u_apb_core_sync (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_core_rst_n)
  );

  // Logic resets one cycle after the port registers
  always @(posedge clk) begin
    core_rst_n <= core_port_rst_n;
    engine_rst_n <= core_rst_n & ~engine_clear;
  end

  always @(posedge pclk) begin
    apb_rst_n <= apb_port_rst_n;
  end

  // Tile reset tree
  always @(posedge clk) begin
    tile_root_n <= core_rst_n & ~tile_cancel;
    tile_rst_n <= {NUM_TILES{tile_root_n}};
  end

  assign gate_test = scan_en | test_mode;

endmodule
