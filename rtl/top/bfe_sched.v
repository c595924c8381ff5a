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

  reg  [NUM_TILES-1:0]   idle;
  reg  [6:0]             next_tone;
  wire [NUM_TILES-1:0]   lowest;
  reg  [NUM_TILES-1:0]   chosen;
  reg                    any_idle;
  reg                    tone_waiting;
  wire                   assign_now;

  // ---------------------------------------------------------------------------
  // Lowest-numbered idle tile
  // ---------------------------------------------------------------------------
  // The choice and both conditions are registered and so one cycle old. A
  // tile leaves idle only by an assignment, and the loader stays busy for
  // several cycles after each one, so the registered choice is always idle
  // when it is used.
  genvar k;
  generate
    for (k = 0; k < NUM_TILES; k = k + 1) begin : g_lowest
      if (k == 0) begin : g_first
        assign lowest[k] = idle[k];
      end else begin : g_other
        assign lowest[k] = idle[k] & ~(|idle[k-1:0]);
      end
    end
  endgenerate

  assign assign_now = tone_waiting & any_idle & loader_ready & ~load;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= {NUM_TILES{1'b1}};
      chosen <= {NUM_TILES{1'b0}};
      any_idle <= 1'b0;
      tone_waiting <= 1'b0;
      next_tone <= 7'd0;
      load <= 1'b0;
      load_tile <= {NUM_TILES{1'b0}};
      load_tone <= 7'd0;
    end else begin
      chosen <= lowest;
      any_idle <= |idle;
      tone_waiting <= (next_tone < tones_stored);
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

  // ---------------------------------------------------------------------------
  // Tone table, read by the drain at grant
  // ---------------------------------------------------------------------------
  generate
    for (k = 0; k < NUM_TILES; k = k + 1) begin : g_entry
      reg [6:0] entry;

      always @(posedge clk) begin
        if (assign_now && chosen[k]) begin
          entry <= next_tone;
        end
      end

      assign tile_tone[k*7 +: 7] = entry;
    end
  endgenerate

endmodule
