// =============================================================================
// bfe_drain.v : drain grant and beat capture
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

  reg  [NUM_TILES-1:0] request;
  reg  [NUM_TILES-1:0] owner;
  reg                  active;
  reg                  capture_last;
  reg  [3:0]           last_granted;
  reg  [31:0]          sv_low;
  reg  [3:0]           pick;
  reg                  found;
  reg  [3:0]           pick_next;
  reg                  found_next;
  reg  [31:0]          owner_data;
  reg  [6:0]           pick_tone;
  integer              i;
  integer              j;

  // ---------------------------------------------------------------------------
  // Round-robin choice, starting after the last granted tile
  // ---------------------------------------------------------------------------
  // The choice is registered. It can be one cycle old, which is safe because
  // a request stays up until its grant and the choice is used only while no
  // packet is open.
  always @(*) begin
    pick_next = 4'd0;
    found_next = 1'b0;
    for (i = 0; i < NUM_TILES; i = i + 1) begin
      if (!found_next && request[i] && i > last_granted) begin
        pick_next = i[3:0];
        found_next = 1'b1;
      end
    end
    for (i = 0; i < NUM_TILES; i = i + 1) begin
      if (!found_next && request[i]) begin
        pick_next = i[3:0];
        found_next = 1'b1;
      end
    end
  end

  always @(*) begin
    pick_tone = 7'd0;
    owner_data = 32'd0;
    for (j = 0; j < NUM_TILES; j = j + 1) begin
      if (pick == j[3:0]) begin
        pick_tone = tile_tone[j*7 +: 7];
      end
      owner_data = owner_data | (dr_data[j*32 +: 32] & {32{owner[j]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Grant, one packet at a time
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      request <= {NUM_TILES{1'b0}};
      pick <= 4'd0;
      found <= 1'b0;
      dr_grant <= {NUM_TILES{1'b0}};
      owner <= {NUM_TILES{1'b0}};
      active <= 1'b0;
      last_granted <= 4'd15;
      capture_tone <= 7'd0;
      capture_beat <= 5'd0;
      released <= 1'b0;
      released_tile <= {NUM_TILES{1'b0}};
    end else begin
      request <= dr_req;
      pick <= pick_next;
      found <= found_next;
      dr_grant <= {NUM_TILES{1'b0}};
      released <= 1'b0;
      if (!active && found) begin
        dr_grant[pick] <= 1'b1;
        owner <= {NUM_TILES{1'b0}};
        owner[pick] <= 1'b1;
        active <= 1'b1;
        last_granted <= pick;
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
  // Capture of the granted tile's beats
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= |(dr_valid & owner);
      capture_last <= |(dr_last & owner);
    end
  end

  always @(posedge clk) begin
    capture_data <= owner_data;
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
