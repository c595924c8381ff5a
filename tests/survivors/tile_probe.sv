// =============================================================================
// tile_probe.sv : load and start conditions of mutants 95 and 103
// =============================================================================
module tile_probe;

  int since_release = -1;
  int first_beat_gap = 1000000;
  int beats_outside_accept = 0;
  int starts_outside_idle = 0;
  bit reset_seen = 1'b0;

  // Nothing is counted before the tile's reset has acted, because the state
  // registers start undefined.
  always @(posedge bfe_tile.clk) begin
    if (bfe_tile.reset === 1'b1) reset_seen <= 1'b1;

    // Cycles from reset release to the next load beat
    if (bfe_tile.reset) begin
      since_release <= 0;
    end else if (bfe_tile.ld_valid_q) begin
      if (since_release >= 0 && since_release < first_beat_gap) first_beat_gap <= since_release;
      since_release <= -1;
    end else if (since_release >= 0) begin
      since_release <= since_release + 1;
    end

    // Mutant 103: a beat reaches the load unit outside ACCEPT
    if (reset_seen && !bfe_tile.reset && bfe_tile.ld_valid_q && bfe_tile.u_load.state != 3'd0) begin
      beats_outside_accept <= beats_outside_accept + 1;
    end

    // Mutant 95: start reaches the sequencer outside IDLE
    if (reset_seen && !bfe_tile.reset && bfe_tile.u_load.start && bfe_tile.u_seq.state != 3'd0) begin
      starts_outside_idle <= starts_outside_idle + 1;
    end
  end

  final begin
    $display("PROBE %m beats_outside_accept %0d starts_outside_idle %0d first_beat_gap %0d",
             beats_outside_accept, starts_outside_idle, first_beat_gap);
  end

endmodule

bind bfe_tile tile_probe u_probe ();
