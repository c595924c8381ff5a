// =============================================================================
// bfe_sched.v : tone scheduler and per-tile tone table
// =============================================================================
module bfe_sched #(
  parameter NUM_TILES = 12
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   start,
  input  wire [6:0]             tones_stored,
  input  wire                   loader_ready,
  input  wire                   released,
  input  wire [NUM_TILES-1:0]   released_tile,
  output reg                    load,
  output reg  [NUM_TILES-1:0]   load_tile,
  output reg  [6:0]             load_tone,
  output wire [NUM_TILES*7-1:0] tile_tone
);

  reg  [NUM_TILES-1:0] idle;
  reg  [6:0]           next_tone;
  reg  [NUM_TILES*7-1:0] table_tone;
  reg  [NUM_TILES-1:0] chosen;
  wire                 assign_now;
  integer              i;
  integer              j;

  // Lowest-numbered idle tile
  always @(*) begin
    chosen = {NUM_TILES{1'b0}};
    for (i = NUM_TILES - 1; i >= 0; i = i - 1) begin
      if (idle[i]) begin
        chosen = {NUM_TILES{1'b0}};
        chosen[i] = 1'b1;
      end
    end
  end

  assign assign_now = (next_tone < tones_stored) & (|idle) & loader_ready & ~load;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= {NUM_TILES{1'b1}};
      next_tone <= 7'd0;
      load <= 1'b0;
      load_tile <= {NUM_TILES{1'b0}};
      load_tone <= 7'd0;
    end else begin
      load <= assign_now;
      if (start) begin
        next_tone <= 7'd0;
      end else if (assign_now) begin
        next_tone <= next_tone + 7'd1;
      end
      if (assign_now) begin
        load_tile <= chosen;
        load_tone <= next_tone;
      end
      idle <= (idle & ~({NUM_TILES{assign_now}} & chosen)) | ({NUM_TILES{released}} & released_tile);
    end
  end

  // Tone table, read by the drain at grant
  always @(posedge clk) begin
    for (j = 0; j < NUM_TILES; j = j + 1) begin
      if (assign_now && chosen[j]) begin
        table_tone[j*7 +: 7] <= next_tone;
      end
    end
  end

  assign tile_tone = table_tone;

endmodule
