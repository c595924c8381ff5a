// =============================================================================
// tile_tb.sv : bfe_tile beside its copy with mutant 27
// =============================================================================
`timescale 1ns/1ps
module tile_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic [127:0] ld_data = '0;
  logic         dr_grant = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  wire        dr_req_ref,   dr_req_copy;
  wire        dr_valid_ref, dr_valid_copy;
  wire        dr_last_ref,  dr_last_copy;
  wire        busy_ref,     busy_copy;
  wire [31:0] dr_data_ref,  dr_data_copy;

  bfe_tile u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .dr_req        (dr_req_ref),
    .dr_grant      (dr_grant),
    .dr_valid      (dr_valid_ref),
    .dr_data       (dr_data_ref),
    .dr_last       (dr_last_ref),
    .cfg_sweeps    (3'd4),
    .cfg_threshold (16'd0),
    .busy          (busy_ref),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  `COPY u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .dr_req        (dr_req_copy),
    .dr_grant      (dr_grant),
    .dr_valid      (dr_valid_copy),
    .dr_data       (dr_data_copy),
    .dr_last       (dr_last_copy),
    .cfg_sweeps    (3'd4),
    .cfg_threshold (16'd0),
    .busy          (busy_copy),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Comparison at the tile ports
  // ---------------------------------------------------------------------------
  int  differ = 0;
  bit  trial_differs;

  always @(posedge clk) begin
    if ({dr_valid_ref, dr_last_ref, dr_req_ref, busy_ref} !== {dr_valid_copy, dr_last_copy, dr_req_copy, busy_copy} ||
        (dr_valid_ref && dr_data_ref !== dr_data_copy)) begin
      differ++;
      trial_differs = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Load and drain
  // ---------------------------------------------------------------------------
  logic [127:0] h [456];

  task automatic beat(int line);
    ld_valid = 1'b1;
    ld_data = h[line];
    @(negedge clk);
    ld_valid = 1'b0;
    ld_data = {4{$urandom}};
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while (!dr_req_ref && wait_cycles < 3000) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    dr_grant = 1'b1;
    @(negedge clk);
    dr_grant = 1'b0;
    repeat (30) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  // Tone 5 is loaded, rst_n falls for one cycle after a chosen delay, and
  // tone 6 follows with beat 0 in the first cycle after the reset and beat 1
  // one or two cycles later.
  int trials = 0;
  int trials_differ = 0;
  int first_cut = -1;
  int last_cut = -1;
  int gaps_seen = 0;

  initial begin
    $readmemh("tests/cases/workload/h.hex", h);

    for (int cut = 0; cut < 140; cut++) begin
      for (int gap = 0; gap < 2; gap++) begin
        trial_differs = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        for (int row = 0; row < 4; row++) beat(20 + row);
        repeat (cut) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;

        beat(24);
        repeat (1 + gap) @(negedge clk);
        for (int row = 1; row < 4; row++) beat(24 + row);
        drain();

        trials++;
        if (trial_differs) begin
          trials_differ++;
          gaps_seen |= 1 << gap;
          if (first_cut < 0) first_cut = cut;
          last_cut = cut;
        end
      end
    end

    $display("RESULT trials %0d differ %0d cycles_differ %0d first_cut %0d last_cut %0d gaps %0d",
             trials, trials_differ, differ, first_cut, last_cut, gaps_seen);
    $finish;
  end

endmodule
