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
  // Tiles, one data copy per array column
  output reg  [NUM_TILES-1:0] ld_valid,
  output wire [511:0]         ld_data
);

  // The array is four tiles wide and at most four high
  localparam COLUMNS = 4;
  localparam ROWS = NUM_TILES / COLUMNS;

  reg                 active;
  reg                 fetched;
  reg [NUM_TILES-1:0] tile;
  reg [6:0]           tone;
  reg [1:0]           row;
  reg [NUM_TILES-1:0] base_valid;
  reg [127:0]         base_data;
  wire                data_clk;

  // The next load is taken only after the last beat has left, so that
  // tile still selects the right base_valid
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
      base_valid <= {NUM_TILES{1'b0}};
      ld_valid <= {NUM_TILES{1'b0}};
    end else begin
      fetched <= read_grant;
      base_valid <= tile & {NUM_TILES{fetched}};
      ld_valid <= base_valid;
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

  // ---------------------------------------------------------------------------
  // Broadcast register at the array base
  // ---------------------------------------------------------------------------
  bfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fetched),
    .test_enable (gate_test),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    base_data <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Column copies at the foot of each array column
  // ---------------------------------------------------------------------------
  // Each copy drives only the tiles of its own column and is clocked only
  // when one of them takes a beat. Tiles are numbered in a snake from the
  // south-west corner, as in the drain.
  genvar c;
  genvar r;
  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
      wire [3:0]   row_load;
      wire         column_clk;
      reg  [127:0] column_data;

      for (r = 0; r < 4; r = r + 1) begin : g_row
        if (r < ROWS) begin : g_tile
          localparam TILE = r * COLUMNS + ((r % 2 == 1) ? COLUMNS - 1 - c : c);
          assign row_load[r] = base_valid[TILE];
        end else begin : g_empty
          assign row_load[r] = 1'b0;
        end
      end

      bfe_clock_gate u_column_gate (
        .clk         (clk),
        .enable      ((row_load[0] | row_load[1]) | (row_load[2] | row_load[3])),
        .test_enable (gate_test),
        .gated_clk   (column_clk)
      );

      always @(posedge column_clk) begin
        column_data <= base_data;
      end

      assign ld_data[c*128 +: 128] = column_data;
    end
  endgenerate

endmodule
