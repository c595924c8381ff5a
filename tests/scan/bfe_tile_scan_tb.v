// =============================================================================
// bfe_tile_scan_tb.v : 0011 flush through every scan chain of the tile
// =============================================================================
`timescale 1ns/10ps

module bfe_tile_scan_tb;

  localparam integer CHAINS       = 4;
  localparam real    PERIOD       = 10.0;
  localparam integer REPORT_LIMIT = 8;

  reg          clk           = 1'b0;
  reg          rst_n         = 1'b1;
  reg          scan_en       = 1'b1;
  reg          test_mode     = 1'b1;
  reg  [3:0]   scan_in       = 4'b0;
  reg          ld_valid      = 1'b0;
  reg  [127:0] ld_data       = 128'b0;
  reg          dr_grant      = 1'b0;
  reg  [2:0]   cfg_sweeps    = 3'b0;
  reg  [15:0]  cfg_threshold = 16'b0;
  wire [3:0]   scan_out;
  wire         dr_req;
  wire         dr_valid;
  wire [31:0]  dr_data;
  wire         dr_last;
  wire         busy;

  bfe_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .dr_req        (dr_req),
    .dr_grant      (dr_grant),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .dr_last       (dr_last),
    .cfg_sweeps    (cfg_sweeps),
    .cfg_threshold (cfg_threshold),
    .busy          (busy),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer length   [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer errors   [0:CHAINS-1];
  integer longest;
  integer preload;
  integer cycles;
  integer cycle;
  integer chain;
  integer total;
  integer seed;
  integer value;
  reg     expected;
  reg     seen;

  // A run of ones as long as the longest chain comes first, so that the
  // step into the 0011 flush places a chain's length exactly. The flush
  // alone would pass a chain that is four flops too long or too short.
  function automatic flush_bit(input integer index);
    if (index < preload) begin
      flush_bit = 1'b1;
    end else begin
      flush_bit = ((index - preload) % 4) >= 2;
    end
  endfunction

  // Chain table
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      end
      inverted[chain] = value;
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    preload = longest;
    cycles  = preload + longest + 16;

    // Shift
    // Inputs change and scan_out is read while clk is low, when the lockup
    // latches are open. The functional inputs take random values every cycle,
    // so that a flop which captures D in place of SI shows up.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD / 10);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = flush_bit(cycle);
      end
      rst_n         = $random(seed);
      ld_valid      = $random(seed);
      ld_data       = {$random(seed), $random(seed), $random(seed), $random(seed)};
      dr_grant      = $random(seed);
      cfg_sweeps    = $random(seed);
      cfg_threshold = $random(seed);

      #(PERIOD * 3 / 10);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = flush_bit(cycle - length[chain]) ^ inverted[chain][0];
          seen     = scan_out[chain];
          if (seen !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d expected %b seen %b", chain, cycle, expected, seen);
            end
          end
        end
      end

      #(PERIOD / 10);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // Result
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d cycles checked, %0d mismatches",
               chain, length[chain], inverted[chain] ? "inverting" : "non-inverting",
               cycles - length[chain], errors[chain]);
      total = total + errors[chain];
    end
    if (total != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches in %0d cycles", total, cycles);
    end
    $display("SCAN PASS: %0d cycles", cycles);
    $finish;
  end

endmodule
