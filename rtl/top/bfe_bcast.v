// =============================================================================
// bfe_bcast.v : load broadcast from the H store to the tiles
// =============================================================================
module bfe_bcast #(
  parameter NUM_TILES = 12
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 gate_test,
  // Load request from the scheduler
  input  wire                 load,
  input  wire [NUM_TILES-1:0] load_tile,
  input  wire [6:0]           load_tone,
  output wire                 ready,
  // H store read
  output wire                 read_enable,
  output wire                 read_bank,
  output wire [7:0]           read_address,
  input  wire                 read_grant,
  input  wire [127:0]         read_data,
  // Tiles
  output reg  [NUM_TILES-1:0] ld_valid,
  output reg  [127:0]         ld_data
);

  reg                 active;
  reg                 fetched;
  reg [NUM_TILES-1:0] tile;
  reg [6:0]           tone;
  reg [1:0]           row;
  wire                data_clk;

  // The next load is taken only after the last beat has left, so that
  // tile still selects the right ld_valid
  assign ready = ~active & ~fetched;

  assign read_enable = active;
  assign read_bank = tone[0];
  assign read_address = {tone[6:1], row};

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetched <= 1'b0;
      tile <= {NUM_TILES{1'b0}};
      tone <= 7'd0;
      row <= 2'd0;
      ld_valid <= {NUM_TILES{1'b0}};
    end else begin
      fetched <= read_grant;
      ld_valid <= tile & {NUM_TILES{fetched}};
      if (load) begin
        active <= 1'b1;
        tile <= load_tile;
        tone <= load_tone;
        row <= 2'd0;
      end else if (read_grant) begin
        row <= row + 2'd1;
        if (row == 2'd3) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Broadcast register at the base of the array
  bfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fetched),
    .test_enable (gate_test),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    ld_data <= read_data;
  end

endmodule
