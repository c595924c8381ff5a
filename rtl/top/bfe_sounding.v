// =============================================================================
// bfe_sounding.v : sounding register and sounding state machine
// =============================================================================
module bfe_sounding (
  input  wire        clk,
  input  wire        rst_n,
  // Events
  input  wire        start,
  input  wire        complete,
  input  wire        h_error,
  input  wire        report_done,
  input  wire        sv_release,
  // Shadow configuration
  input  wire [1:0]  shadow_nb,
  input  wire [2:0]  shadow_sweeps,
  input  wire [15:0] shadow_threshold,
  // Sounding register
  output reg  [1:0]  nb_sel,
  output reg  [2:0]  cfg_sweeps,
  output reg  [15:0] cfg_threshold,
  // State
  output wire        accept_open,
  output wire        busy,
  output wire        sv_owned,
  output wire        report_go,
  output wire        engine_clear,
  output wire        tile_cancel
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] LOAD   = 3'd1;
  localparam [2:0] REPORT = 3'd2;
  localparam [2:0] OWNED  = 3'd3;
  localparam [2:0] ABORT  = 3'd4;

  reg [2:0] state;
  reg [3:0] abort_count;

  // ---------------------------------------------------------------------------
  // Sounding register
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      nb_sel <= 2'd0;
      cfg_sweeps <= 3'd4;
      cfg_threshold <= 16'd0;
    end else if (start) begin
      nb_sel <= shadow_nb;
      cfg_threshold <= shadow_threshold;
      case (shadow_sweeps)
        3'd0:    cfg_sweeps <= 3'd1;
        3'd7:    cfg_sweeps <= 3'd6;
        default: cfg_sweeps <= shadow_sweeps;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  // A cancelled sounding holds the tiles in reset for the first half of the
  // abort window and the top's engine for all of it, so that no stale drain
  // request or busy flag from a tile leaving reset is taken as new.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abort_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start && h_error) begin
            state <= ABORT;
          end else if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (h_error) begin
            state <= ABORT;
          end else if (complete) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (report_done) begin
            state <= OWNED;
          end
        end
        OWNED: begin
          if (sv_release) begin
            state <= IDLE;
          end
        end
        default: begin
          abort_count <= abort_count + 4'd1;
          if (abort_count == 4'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign accept_open = (state == IDLE) | (state == LOAD);
  assign busy = (state == LOAD) | (state == REPORT);
  assign sv_owned = (state == OWNED);
  assign report_go = (state == REPORT);
  assign engine_clear = (state == ABORT);
  assign tile_cancel = (state == ABORT) & ~abort_count[3];

endmodule
