// =============================================================================
// bfe_top_scan_tb.v : 0011 flush through every scan chain of the top
// =============================================================================
`timescale 1ns/10ps

module bfe_top_scan_tb;

  localparam integer CHAINS       = 5;
  localparam integer CLOCKS       = 2;
  localparam real    PERIOD       = 10.0;
  localparam integer REPORT_LIMIT = 8;

  reg          clk         = 1'b0;
  reg          pclk        = 1'b0;
  reg          rst_n       = 1'b1;
  reg          presetn     = 1'b1;
  reg          scan_en     = 1'b1;
  reg          test_mode   = 1'b1;
  reg  [4:0]   scan_in     = 5'b0;
  reg          h_valid     = 1'b0;
  reg  [127:0] h_data      = 128'b0;
  reg          h_last      = 1'b0;
  reg          rpt_ready   = 1'b0;
  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite  = 1'b0;
  reg  [11:0]  apb_paddr   = 12'b0;
  reg  [31:0]  apb_pwdata  = 32'b0;
  reg  [288:0] pt_in       = 289'b0;
  wire [4:0]   scan_out;
  wire         h_ready;
  wire         rpt_valid;
  wire [63:0]  rpt_data;
  wire         rpt_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [288:0] pt_out;

  bfe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .h_valid     (h_valid),
    .h_ready     (h_ready),
    .h_data      (h_data),
    .h_last      (h_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .pt_in       (pt_in),
    .pt_out      (pt_out)
  );

  integer length   [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer clock    [0:CHAINS-1];
  integer errors   [0:CHAINS-1];
  integer checked  [0:CHAINS-1];
  integer shifting;
  integer longest;
  integer preload;
  integer cycles;
  integer cycle;
  integer chain;
  integer total;
  integer seed;
  integer value;
  integer word;
  reg     expected;
  reg     seen;

  // Ones as long as the longest chain of the clock, then 0011, so that the
  // step into the flush places each chain's length exactly
  function automatic flush_bit(input integer index);
    if (index < preload) begin
      flush_bit = 1'b1;
    end else begin
      flush_bit = ((index - preload) % 4) >= 2;
    end
  endfunction

  // Chain table
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      end
      inverted[chain] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no clock for chain %0d", chain);
      end
      clock[chain]   = value;
      errors[chain]  = 0;
      checked[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Shift on clk, then on pclk
    // Only one clock runs at a time, so that a flop of the other clock on a
    // chain stops the flush. Inputs change and scan_out is read while both
    // clocks are low and every lockup latch is open. The functional inputs
    // take random values every cycle, so that a flop which captures D in
    // place of SI shows up.
    for (shifting = 0; shifting < CLOCKS; shifting = shifting + 1) begin
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (clock[chain] == shifting && length[chain] > longest) begin
          longest = length[chain];
        end
      end
      preload = longest;
      cycles  = longest == 0 ? 0 : preload + longest + 16;

      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        #(PERIOD / 10);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          scan_in[chain] = flush_bit(cycle);
        end
        rst_n       = $random(seed);
        presetn     = $random(seed);
        h_valid     = $random(seed);
        h_last      = $random(seed);
        rpt_ready   = $random(seed);
        apb_psel    = $random(seed);
        apb_penable = $random(seed);
        apb_pwrite  = $random(seed);
        apb_paddr   = $random(seed);
        apb_pwdata  = $random(seed);
        for (word = 0; word < 4; word = word + 1) begin
          h_data[32 * word +: 32] = $random(seed);
        end
        for (word = 0; word < 10; word = word + 1) begin
          pt_in[32 * word +: 32] = $random(seed);
        end

        #(PERIOD * 3 / 10);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (clock[chain] == shifting && cycle >= length[chain]) begin
            expected = flush_bit(cycle - length[chain]) ^ inverted[chain][0];
            seen     = scan_out[chain];
            checked[chain] = checked[chain] + 1;
            if (seen !== expected) begin
              errors[chain] = errors[chain] + 1;
              if (errors[chain] <= REPORT_LIMIT) begin
                $display("chain %0d cycle %0d expected %b seen %b", chain, cycle, expected, seen);
              end
            end
          end
        end

        #(PERIOD / 10);
        if (shifting == 0) begin
          clk = 1'b1;
        end else begin
          pclk = 1'b1;
        end
        #(PERIOD / 2);
        clk  = 1'b0;
        pclk = 1'b0;
      end
      $display("%0s: %0d cycles", shifting == 0 ? "clk" : "pclk", cycles);
    end

    // Result
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, on %0s, %0s, %0d cycles checked, %0d mismatches",
               chain, length[chain], clock[chain] == 0 ? "clk" : "pclk",
               inverted[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
      total = total + errors[chain];
      if (checked[chain] == 0) begin
        total = total + 1;
      end
    end
    if (total != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches or unchecked chains", total);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
