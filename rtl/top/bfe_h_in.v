// =============================================================================
// bfe_h_in.v : H input port, beat count and h_last check
// =============================================================================
module bfe_h_in (
  input  wire         clk,
  input  wire         port_rst_n,
  input  wire         rst_n,
  // H input
  input  wire         h_valid,
  output reg          h_ready,
  input  wire [127:0] h_data,
  input  wire         h_last,
  // Sounding control
  input  wire         accept_open,
  input  wire         shadow_valid,
  input  wire         resync,
  input  wire         abort,
  output reg          drop,
  output wire         start,
  output wire         complete,
  output wire         h_error,
  // H store write
  output wire         store_write,
  output wire         store_bank,
  output wire [7:0]   store_address,
  output wire [127:0] store_data,
  output reg  [6:0]   tones_stored
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  reg  [127:0] in_data;
  reg          in_valid;
  reg          in_last;
  reg          in_close;
  reg  [8:0]   in_index;
  reg  [8:0]   beat_index;
  wire         accept;
  wire         close_now;

  assign accept = h_valid & h_ready;

  // Any h_last or beat 455 closes the port until the beat has been checked
  assign close_now = accept & (h_last | (beat_index == 9'd455));

  always @(posedge clk) begin
    in_data <= h_data;
    in_index <= beat_index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_close <= 1'b0;
    end else begin
      in_valid <= accept;
      in_last <= h_last;
      in_close <= close_now;
    end
  end

  // h_ready falls on the first edge of rst_n and opens only with the logic
  always @(posedge clk) begin
    if (!port_rst_n) begin
      h_ready <= 1'b0;
    end else begin
      h_ready <= rst_n & shadow_valid & (drop | accept_open) & ~in_close & ~close_now;
    end
  end

  // The index counts from the port so that beat 455 is known as it arrives.
  // RESYNC assumes an idle source and restarts the count.
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 9'd0;
    end else if (resync && drop) begin
      beat_index <= 9'd0;
    end else if (accept) begin
      if (close_now) begin
        beat_index <= 9'd0;
      end else begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat check
  // ---------------------------------------------------------------------------
  wire use_beat;
  wire final_beat;

  assign use_beat = in_valid & ~drop;
  assign final_beat = (in_index == 9'd455);

  assign start = use_beat & (in_index == 9'd0);
  assign complete = use_beat & final_beat & in_last;
  assign h_error = use_beat & (final_beat ^ in_last);

  // Drop state after rst_n and after a missing h_last
  always @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b1;
    end else if (use_beat && final_beat && !in_last) begin
      drop <= 1'b1;
    end else if (drop && in_valid && in_last) begin
      drop <= 1'b0;
    end else if (drop && resync) begin
      drop <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // H store write, tone t to bank t mod 2 at word (t div 2) * 4 + row
  // ---------------------------------------------------------------------------
  assign store_write = use_beat;
  assign store_bank = in_index[2];
  assign store_address = {in_index[8:3], in_index[1:0]};
  assign store_data = in_data;

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      tones_stored <= 7'd0;
    end else if (start) begin
      tones_stored <= 7'd0;
    end else if (use_beat && in_index[1:0] == 2'd3) begin
      tones_stored <= in_index[8:2] + 7'd1;
    end
  end

endmodule
