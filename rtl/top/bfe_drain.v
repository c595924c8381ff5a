// =============================================================================
// bfe_drain.v : drain grant and column capture tree
// =============================================================================
module bfe_drain #(
  parameter NUM_TILES = 12
) (
  input  wire                    clk,
  input  wire                    rst_n,
  // Tiles
  input  wire [NUM_TILES-1:0]    dr_req,
  output reg  [NUM_TILES-1:0]    dr_grant,
  input  wire [NUM_TILES-1:0]    dr_valid,
  input  wire [NUM_TILES*32-1:0] dr_data,
  input  wire [NUM_TILES-1:0]    dr_last,
  // Tone table
  input  wire [NUM_TILES*7-1:0]  tile_tone,
  // Captured beat
  output reg                     capture_valid,
  output reg  [31:0]             capture_data,
  output reg  [4:0]              capture_beat,
  output reg  [6:0]              capture_tone,
  // Singular values
  output wire                    sv_write_enable,
  output wire [6:0]              sv_write_address,
  output wire [63:0]             sv_write_data,
  // Tile released to the scheduler
  output reg                     released,
  output reg  [NUM_TILES-1:0]    released_tile
);

  // The array is four tiles wide and at most four high
  localparam COLUMNS = 4;
  localparam ROWS = NUM_TILES / COLUMNS;

  reg  [NUM_TILES-1:0] column_request;
  reg  [NUM_TILES-1:0] request;
  reg  [NUM_TILES-1:0] grant;
  reg  [NUM_TILES-1:0] owner;
  reg                  active;
  reg                  capture_last;
  reg  [NUM_TILES-1:0] after_granted;
  reg  [31:0]          sv_low;
  reg  [NUM_TILES-1:0] pick;
  reg                  found;
  wire [NUM_TILES-1:0] wrapped;
  wire [NUM_TILES-1:0] first_after;
  wire [NUM_TILES-1:0] first_any;
  wire [NUM_TILES-1:0] pick_next;
  wire [NUM_TILES-1:0] pick_above;
  wire [6:0]           pick_tone;

  // ---------------------------------------------------------------------------
  // Round-robin choice, starting after the last granted tile
  // ---------------------------------------------------------------------------
  // The requests pass a register at the column foot and one at the
  // controller, and the choice is registered too, so it can be three cycles
  // old. This is safe because a request stays up until its grant and the
  // choice is used only while no packet is open, which is long after the
  // granted tile has dropped its request.
  assign wrapped = request & after_granted;

  genvar k;
  generate
    for (k = 0; k < NUM_TILES; k = k + 1) begin : g_choice
      if (k == 0) begin : g_first
        assign first_after[k] = wrapped[k];
        assign first_any[k] = request[k];
        assign pick_above[k] = 1'b0;
      end else begin : g_other
        assign first_after[k] = wrapped[k] & ~(|wrapped[k-1:0]);
        assign first_any[k] = request[k] & ~(|request[k-1:0]);
        assign pick_above[k] = |pick[k-1:0];
      end
    end
  endgenerate

  assign pick_next = (|wrapped) ? first_after : first_any;

  // Tone of the chosen tile, one balanced OR per bit
  genvar b;
  generate
    for (b = 0; b < 7; b = b + 1) begin : g_tone_bit
      wire [NUM_TILES-1:0] candidates;

      for (k = 0; k < NUM_TILES; k = k + 1) begin : g_candidate
        assign candidates[k] = tile_tone[k*7+b] & pick[k];
      end

      assign pick_tone[b] = |candidates;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Grant, one packet at a time
  // ---------------------------------------------------------------------------
  // The grant is issued here and registered once more in dr_grant at the
  // column foot, on its way to the tile.
  always @(posedge clk) begin
    if (!rst_n) begin
      column_request <= {NUM_TILES{1'b0}};
      request <= {NUM_TILES{1'b0}};
      pick <= {NUM_TILES{1'b0}};
      found <= 1'b0;
      grant <= {NUM_TILES{1'b0}};
      dr_grant <= {NUM_TILES{1'b0}};
      owner <= {NUM_TILES{1'b0}};
      active <= 1'b0;
      after_granted <= {NUM_TILES{1'b0}};
      capture_tone <= 7'd0;
      capture_beat <= 5'd0;
      released <= 1'b0;
      released_tile <= {NUM_TILES{1'b0}};
    end else begin
      column_request <= dr_req;
      request <= column_request;
      pick <= pick_next;
      found <= |request;
      grant <= {NUM_TILES{1'b0}};
      dr_grant <= grant;
      released <= 1'b0;
      if (!active && found) begin
        grant <= pick;
        owner <= pick;
        active <= 1'b1;
        after_granted <= pick_above;
        capture_tone <= pick_tone;
        capture_beat <= 5'd0;
      end else if (capture_valid) begin
        capture_beat <= capture_beat + 5'd1;
        if (capture_last) begin
          owner <= {NUM_TILES{1'b0}};
          active <= 1'b0;
          released <= 1'b1;
          released_tile <= owner;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column stage at the foot of each array column
  // ---------------------------------------------------------------------------
  // Tiles are numbered in a snake from the south-west corner, so row r holds
  // tile r * COLUMNS + c in its column c when r is even and the mirrored
  // tile when r is odd. Only the owner passes its mask, and the rows of a
  // column are ORed as a tree of at most four.
  wire [COLUMNS-1:0]    column_valid_next;
  wire [COLUMNS-1:0]    column_last_next;
  wire [COLUMNS*32-1:0] column_data_next;
  reg  [COLUMNS-1:0]    column_valid;
  reg  [COLUMNS-1:0]    column_last;
  reg  [COLUMNS*32-1:0] column_data;

  genvar c;
  genvar r;
  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
      wire [3:0]   row_valid;
      wire [3:0]   row_last;
      wire [127:0] row_data;

      for (r = 0; r < 4; r = r + 1) begin : g_row
        if (r < ROWS) begin : g_tile
          localparam TILE = r * COLUMNS + ((r % 2 == 1) ? COLUMNS - 1 - c : c);
          assign row_valid[r] = dr_valid[TILE] & owner[TILE];
          assign row_last[r] = dr_last[TILE] & owner[TILE];
          assign row_data[r*32 +: 32] = dr_data[TILE*32 +: 32] & {32{owner[TILE]}};
        end else begin : g_empty
          assign row_valid[r] = 1'b0;
          assign row_last[r] = 1'b0;
          assign row_data[r*32 +: 32] = 32'd0;
        end
      end

      assign column_valid_next[c] = (row_valid[0] | row_valid[1]) | (row_valid[2] | row_valid[3]);
      assign column_last_next[c] = (row_last[0] | row_last[1]) | (row_last[2] | row_last[3]);
      assign column_data_next[c*32 +: 32] = (row_data[31:0] | row_data[63:32]) | (row_data[95:64] | row_data[127:96]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= {COLUMNS{1'b0}};
      column_last <= {COLUMNS{1'b0}};
    end else begin
      column_valid <= column_valid_next;
      column_last <= column_last_next;
    end
  end

  always @(posedge clk) begin
    column_data <= column_data_next;
  end

  // ---------------------------------------------------------------------------
  // Final stage at the array interface
  // ---------------------------------------------------------------------------
  // Only the owner's column carries a nonzero word, so a plain OR selects it.
  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= (column_valid[0] | column_valid[1]) | (column_valid[2] | column_valid[3]);
      capture_last <= (column_last[0] | column_last[1]) | (column_last[2] | column_last[3]);
    end
  end

  always @(posedge clk) begin
    capture_data <= (column_data[31:0] | column_data[63:32]) | (column_data[95:64] | column_data[127:96]);
  end

  // ---------------------------------------------------------------------------
  // Singular values, beats 16 and 17
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (capture_valid && capture_beat == 5'd16) begin
      sv_low <= capture_data;
    end
  end

  assign sv_write_enable = capture_valid & (capture_beat == 5'd17);
  assign sv_write_address = capture_tone;
  assign sv_write_data = {capture_data, sv_low};

endmodule
