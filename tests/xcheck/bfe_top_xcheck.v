// =============================================================================
// bfe_top_xcheck.v : no unknown control output after reset
// =============================================================================
`timescale 1ns/1ps
module bfe_top_xcheck;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          h_valid = 1'b0;
  reg          h_last = 1'b0;
  reg  [127:0] h_data = 128'd0;
  reg          rpt_ready = 1'b1;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [11:0]  paddr = 12'd0;
  reg  [31:0]  pwdata = 32'd0;
  reg  [288:0] pt_in = 289'd0;
  wire         h_ready;
  wire         rpt_valid;
  wire         rpt_last;
  wire [63:0]  rpt_data;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire [288:0] pt_out;
  wire [4:0]   scan_out;
  integer      cycle;
  integer      errors;

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  bfe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (5'd0),
    .scan_out    (scan_out),
    .h_valid     (h_valid),
    .h_ready     (h_ready),
    .h_data      (h_data),
    .h_last      (h_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .irq         (irq),
    .pt_in       (pt_in),
    .pt_out      (pt_out)
  );

  integer      pclk_cycle = 0;

  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
  end

  // Control outputs, each domain from the end of its minimum reset length on
  always @(posedge clk) begin
    if (cycle >= 8 && ^{h_ready, rpt_valid, rpt_last} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5) begin
        $display("clk cycle %0d: unknown output (h_ready %b rpt_valid %b rpt_last %b)", cycle, h_ready, rpt_valid, rpt_last);
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_cycle > 4 && ^{pready, pslverr, irq} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5) begin
        $display("pclk cycle %0d: unknown output (pready %b pslverr %b irq %b)", pclk_cycle, pready, pslverr, irq);
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;

    // Both resets at their minimum lengths, rst_n 8 clk and presetn 4 pclk
    repeat (8) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (pclk_cycle < 4) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    @(negedge pclk);
    presetn = 1'b1;

    // Idle, then one H beat offered and one APB read
    repeat (300) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    h_valid = 1'b1;
    repeat (4) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    h_valid = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    paddr = 12'h00C;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    repeat (100) begin
      @(posedge clk);
      cycle = cycle + 1;
    end

    if (errors == 0) begin
      $display("XCHECK PASS after %0d cycles", cycle);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
