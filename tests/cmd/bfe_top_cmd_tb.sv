// =============================================================================
// bfe_top_cmd_tb.sv : commands that must be ignored, seen at the ports of
// bfe_top
// =============================================================================
// doc/interface.rst 4 gives two commands that are ignored: CMD.RESYNC outside
// the drop state and CMD.SV_RELEASE while the store is not owned by firmware.
// A write of CMD with no bit set sends no command. Each case writes one value
// to CMD, waits well beyond the 34 ns in which the core acts on a command
// (doc/interface.rst 6.1), and reads STATUS.DROP and STATUS.SV_OWNED. A
// sounding sent in the drop state must give no report beat, and h_ready must
// stay low while firmware owns the store. The last line is CMD PASS or
// CMD FAIL.
`timescale 1ns/1ps
module bfe_top_cmd_tb;

  localparam [11:0] A_CMD        = 12'h008;
  localparam [11:0] A_STATUS     = 12'h00C;
  localparam [11:0] A_IRQ_STATUS = 12'h010;
  localparam int    ST_DROP       = 1;
  localparam int    ST_BUSY       = 2;
  localparam int    ST_SV_OWNED   = 3;
  localparam int    ST_CORE_RESET = 4;
  localparam int    BEATS         = 456;
  localparam int    REPORT_BEATS  = 228;     // Nb 4, the reset value of CTRL
  localparam int    SETTLE_PCLK   = 20;      // 100 ns, against 34 and 35 ns

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          h_valid = 1'b0;
  logic          h_last = 1'b0;
  logic [127:0]  h_data = '0;
  logic          rpt_ready = 1'b1;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [288:0]  pt_in = '0;
  wire           h_ready;
  wire           rpt_valid;
  wire           rpt_last;
  wire  [63:0]   rpt_data;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;
  wire           irq;
  wire  [288:0]  pt_out;
  wire  [4:0]    scan_out;

  int            errors = 0;
  int            report_beats = 0;
  int            report_lasts = 0;
  bit            h_ready_low = 1'b0;     // h_ready must stay low while set
  int            h_ready_high_cycles = 0;

  // clk 1.0 ns; pclk 5.0 ns with its edges between those of clk
  always #0.5 clk = ~clk;
  initial begin
    #0.2;
    forever #2.5 pclk = ~pclk;
  end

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

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  task automatic fail(input string text);
    errors++;
    $display("FAIL: %s (%0.1f ns)", text, $realtime);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pclk_wait(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Ports change on falling edges; a transfer ends on the rising edge after
  // a falling edge that sees apb_pready high
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    if (pslverr !== 1'b0) fail($sformatf("write of 0x%03h ended with pslverr", addr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = addr;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    data = prdata;
    if (pslverr !== 1'b0) fail($sformatf("read of 0x%03h ended with pslverr", addr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_reads, input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[bit_index] !== value && reads < limit_reads);
    if (status[bit_index] !== value) fail($sformatf("%s: STATUS 0x%02h after %0d reads", what, status, reads));
  endtask

  // One sounding of 456 beats, h_last on beat 455, random elements well
  // inside Q1.15
  task automatic send_sounding(input int limit_cycles);
    int waited;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      h_valid = 1'b1;
      h_last = (beat == BEATS - 1);
      for (int k = 0; k < 8; k++) h_data[16 * k +: 16] = 16'(int'($urandom_range(0, 16383)) - 8192);
      waited = 0;
      while (h_ready !== 1'b1 && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (h_ready !== 1'b1) begin
        fail($sformatf("beat %0d not taken within %0d cycles", beat, limit_cycles));
        break;
      end
    end
    @(negedge clk);
    h_valid = 1'b0;
    h_last = 1'b0;
  endtask

  // Ports are sampled on falling edges, where they hold the value that the
  // next rising edge sees
  always @(negedge clk) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      report_beats++;
      if (rpt_last === 1'b1) report_lasts++;
    end
    if (h_ready_low && h_ready !== 1'b0) begin
      h_ready_high_cycles++;
    end
  end

  // Writes VALUE to CMD, waits SETTLE_PCLK pclk cycles and checks STATUS.DROP
  // and STATUS.SV_OWNED
  task automatic command_status(input logic [31:0] value, input logic drop, input logic owned,
                                input string what);
    logic [31:0] status;
    apb_write(A_CMD, value);
    pclk_wait(SETTLE_PCLK);
    read_status(status);
    if (status[ST_DROP] !== drop)
      fail($sformatf("%s: STATUS.DROP reads %b, expected %b", what, status[ST_DROP], drop));
    if (status[ST_SV_OWNED] !== owned)
      fail($sformatf("%s: STATUS.SV_OWNED reads %b, expected %b", what, status[ST_SV_OWNED], owned));
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] status;
    logic [31:0] irq_status;
    int          beats_before;

    // Both resets well beyond their minimum lengths
    clk_wait(20);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(ST_CORE_RESET, 1'b0, 40, "STATUS.CORE_RESET after the resets");
    read_status(status);
    if (status[ST_DROP] !== 1'b1 || status[ST_SV_OWNED] !== 1'b0 || status[ST_BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%02h after the resets, expected DROP 1, BUSY 0, SV_OWNED 0", status));

    // 1 In the drop state, with the store not owned
    command_status(32'h2, 1'b1, 1'b0, "case 1, CMD.SV_RELEASE in the drop state, store not owned");
    command_status(32'h0, 1'b1, 1'b0, "case 2, CMD written with no bit set in the drop state");

    // 2 A sounding in the drop state is discarded up to its h_last, with no
    // report, and ends the drop state
    send_sounding(400);
    clk_wait(2000);
    read_status(status);
    if (report_beats != 0)
      fail($sformatf("case 3, sounding in the drop state: %0d report beats", report_beats));
    if (status[ST_DROP] !== 1'b0 || status[ST_SV_OWNED] !== 1'b0)
      fail($sformatf("case 3, sounding in the drop state: STATUS 0x%02h, expected DROP 0, SV_OWNED 0", status));

    // 3 A sounding with a report gives the store to firmware
    send_sounding(400);
    begin
      int waited;
      waited = 0;
      while (report_lasts == 0 && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
    end
    if (report_lasts != 1 || report_beats != REPORT_BEATS)
      fail($sformatf("case 4, sounding: %0d report beats and %0d last beats, expected %0d and 1",
                     report_beats, report_lasts, REPORT_BEATS));
    wait_status(ST_SV_OWNED, 1'b1, 20, "case 4, STATUS.SV_OWNED after the report");
    apb_read(A_IRQ_STATUS, irq_status);
    if (irq_status[0] !== 1'b1)
      fail($sformatf("case 4, IRQ_STATUS 0x%0h after the report, expected REPORT_DONE", irq_status));

    // 4 Outside the drop state, with the store owned: h_ready stays low
    h_ready_low = 1'b1;
    command_status(32'h1, 1'b0, 1'b1, "case 5, CMD.RESYNC outside the drop state, store owned");
    command_status(32'h0, 1'b0, 1'b1, "case 6, CMD written with no bit set, store owned");
    h_ready_low = 1'b0;
    if (h_ready_high_cycles != 0)
      fail($sformatf("cases 5 and 6: h_ready high in %0d cycles while the store is owned", h_ready_high_cycles));

    // 5 CMD.SV_RELEASE returns the store and h_ready rises
    beats_before = report_beats;
    command_status(32'h2, 1'b0, 1'b0, "case 7, CMD.SV_RELEASE with the store owned");
    if (h_ready !== 1'b1)
      fail("case 7, CMD.SV_RELEASE with the store owned: h_ready low 100 ns after the write");
    if (report_beats != beats_before)
      fail("case 7: report beats after the report");

    if (errors == 0) begin
      $display("CMD PASS");
    end else begin
      $display("CMD FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("FAIL: watchdog at %0.1f ns", $realtime);
    $display("CMD FAIL: watchdog");
    $finish;
  end

endmodule
