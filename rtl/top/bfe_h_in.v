// =============================================================================
// bfe_h_in.v : H input port, beat count and h_last check
// =============================================================================
module bfe_h_in (
  input  wire         clk,
  input  wire         port_rst_n,
  input  wire         rst_n,
  input  wire         apb_core_rst_n,
  // H input
  input  wire         h_valid,
  output reg          h_ready,
  input  wire [127:0] h_data,
  input  wire         h_last,
  // Sounding control
  input  wire         accept_open,
  input  wire         shadow_valid,
  input  wire [1:0]   shadow_nb,
  input  wire [2:0]   shadow_sweeps,
  input  wire [15:0]  shadow_threshold,
  input  wire         resync,
  input  wire         abort,
  output reg          drop,
  output wire         start,
  output wire         complete,
  output wire         h_error,
  output wire         h_error_event,
  output reg  [1:0]   beat_nb,
  output reg  [2:0]   beat_sweeps,
  output reg  [15:0]  beat_threshold,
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
  // h_valid, h_last and h_data reach nothing but these registers. The shadow
  // configuration is taken with each beat, so that the first beat of a
  // sounding carries the configuration that was valid when it was accepted,
  // and so is whether presetn was seen on clk (apb_core_rst_n low).
  reg  [127:0] in_data;
  reg          in_valid;
  reg          in_last;
  reg          in_apb_reset;
  reg  [8:0]   beat_index;
  wire         open;
  wire         hold;

  // A beat waits in the port register while the sounding is in a state that
  // cannot take it, which happens only after an early h_last
  assign open = drop | accept_open;
  assign hold = in_valid & ~open;

  always @(posedge clk) begin
    if (!hold) begin
      in_data <= h_data;
      in_last <= h_last;
      in_apb_reset <= ~apb_core_rst_n;
      beat_nb <= shadow_nb;
      beat_sweeps <= shadow_sweeps;
      beat_threshold <= shadow_threshold;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hold | (h_valid & h_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat check, one cycle after the port
  // ---------------------------------------------------------------------------
  wire use_beat;
  wire final_beat;
  wire closing;

  assign use_beat = in_valid & ~drop & accept_open;
  assign final_beat = (beat_index == 9'd455);
  assign closing = in_valid & (in_last | final_beat);

  assign start = use_beat & (beat_index == 9'd0);
  assign complete = use_beat & final_beat & in_last;
  assign h_error = use_beat & (final_beat ^ in_last);

  // The H_ERROR of a beat accepted while presetn was seen on clk is an event
  // raised during the APB reset, and is not passed to the event crossing,
  // even when the beat is checked after the release because it waited in
  // the port register. The sounding state machine takes h_error all the same.
  assign h_error_event = h_error & ~in_apb_reset;

  // RESYNC assumes an idle source and restarts the count
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 9'd0;
    end else if (resync && drop) begin
      beat_index <= 9'd0;
    end else if (in_valid && open) begin
      if (closing) begin
        beat_index <= 9'd0;
      end else begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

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
  // h_ready
  // ---------------------------------------------------------------------------
  // h_ready is set from registers only, so it cannot see the beat on offer.
  // While the next beat to arrive is beat 455, h_ready is high for single
  // cycles only, which keeps it low on the edge after beat 455 is taken. Any
  // beat with h_last closes the port for one more cycle so that its check
  // can move the sounding state first. A beat taken in the cycle after an
  // early h_last waits in the port register for the end of the abort.
  wire next_final;

  assign next_final = in_valid ? (beat_index == 9'd454) : final_beat;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      h_ready <= 1'b0;
    end else begin
      h_ready <= rst_n & shadow_valid & open & ~closing & ~(h_ready & next_final);
    end
  end

  // ---------------------------------------------------------------------------
  // H store write, tone t to bank t mod 2 at word (t div 2) * 4 + row
  // ---------------------------------------------------------------------------
  assign store_write = use_beat;
  assign store_bank = beat_index[2];
  assign store_address = {beat_index[8:3], beat_index[1:0]};
  assign store_data = in_data;

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      tones_stored <= 7'd0;
    end else if (start) begin
      tones_stored <= 7'd0;
    end else if (use_beat && beat_index[1:0] == 2'd3) begin
      tones_stored <= beat_index[8:2] + 7'd1;
    end
  end

endmodule
