// =============================================================================
// probe32_tb.sv : IRQ events lost around presetn
// =============================================================================
`timescale 1ns/1ps

module probe32_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk      = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_n    = 1'b0;
  logic         presetn  = 1'b0;
  logic         h_valid  = 1'b0;
  logic         h_ready;
  logic [127:0] h_data   = '0;
  logic         h_last   = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         psel     = 1'b0;
  logic         penable  = 1'b0;
  logic         pwrite   = 1'b0;
  logic [11:0]  paddr    = '0;
  logic [31:0]  pwdata   = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [288:0] pt_out;

  bfe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (5'd0),
    .scan_out    (),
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
    .pt_in       (289'd0),
    .pt_out      (pt_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // clk rises at n + 0.5 ns and pclk at phase + 2.5 + 5k ns. Phases with odd
  // hundredths keep every presetn edge, which falls on a tenth, off pclk.
  real   phase = 0.01;
  string test  = "all";

  initial begin
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("test=%s", test));
    fork
      forever #0.5 clk = ~clk;
      begin
        #(phase);
        forever #2.5 pclk = ~pclk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Monitors, sampled on the falling clk edge
  // ---------------------------------------------------------------------------
  // Signal that clears event_pending, the APB reset indicator before commit
  // d48c087 and presetn on its own clk synchronizer from it
`ifdef PRESETN_ON_CLK
  `define PENDING_CLEAR (!dut.apb_core_rst_n)
`else
  `define PENDING_CLEAR (dut.u_cdc.apb_in_reset)
`endif

  realtime last_clk_rise;
  realtime core_view_fall  = -1.0;
  realtime h_error_edge    = -1.0;
  logic    core_view_reset = 1'b0;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(negedge clk) begin
    if (core_view_reset && !`PENDING_CLEAR) core_view_fall = last_clk_rise;
    core_view_reset = `PENDING_CLEAR;
    if (dut.h_error) h_error_edge = $realtime + 0.5;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // Inputs change 0.1 ns after a pclk edge, never on it
  logic [31:0] apb_data;
  bit          apb_error;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #0.1 penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready) break;
    end
    apb_data  = prdata;
    apb_error = pslverr;
    @(posedge pclk);
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic pedge(int n);
    repeat (n) @(posedge pclk);
    if (n > 0) #0.1;
  endtask

  task automatic cedge(int n);
    repeat (n) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic wait_synced();
    while (!dut.u_apb_regs.cfg_synced) @(posedge pclk);
    pedge(1);
  endtask

  task automatic leave_drop();
    apb(1'b1, 12'h008, 32'h1);
    while (dut.u_h_in.drop) @(posedge pclk);
    pedge(2);
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    cedge(30);
    #0.37 presetn = 1'b1;
    cedge(7);
    #0.21 rst_n = 1'b1;
    pedge(1);
    wait_synced();
    leave_drop();
  endtask

  // IRQ_STATUS 40 pclk cycles after the trial, then cleared
  logic [2:0] status;

  task automatic read_status();
    pedge(40);
    apb(1'b0, 12'h010, 32'h0);
    status = apb_data[2:0];
    apb(1'b1, 12'h010, 32'h7);
    wait_synced();
    while (!h_ready) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // One presetn pulse with an H_ERROR raised in the core
  // ---------------------------------------------------------------------------
  // The event is counted from the clk edge that would have accepted its beat,
  // one edge before the pending register takes it, and lies d ns after the
  // release of a presetn pulse of length ns. With first set, REPORT_DONE is
  // raised on the last clk edge before the pending register is cleared, so
  // that its request can still be up at the release. A lead below 1000
  // places it on the first clk edge after asserted + lead instead.
  //
  // h_ready is low from shortly after the assertion until about 20 ns after
  // the release, so the beat is written into the H input's port register
  // 0.2 ns after the edge that would have taken it, with an early h_last.
  // REPORT_DONE is written into u_report.done the same way. Every trial
  // checks on the pending register that the H_ERROR was taken on its own
  // edge, or dropped there by the clear and not taken later.
  realtime accepted;
  realtime released;
  realtime asserted;
  realtime first_accepted;
  bit      request_up;
  int      misaligned = 0;

  task automatic event_trial(int skew, real d, real length, bit first, real lead = 1000.0);
    bit running;
    bit early;
    bit taken;
    bit later;

    pedge(4);
    cedge(skew + 1);
    accepted = $realtime + 79.0;
    released = accepted - d;
    asserted = released - length;

    fork
      begin
        #(asserted - $realtime) presetn = 1'b0;
        if (first && lead >= 1000.0) begin
`ifndef PRESETN_ON_CLK
          repeat (2) @(posedge pclk);
`endif
          @(posedge clk);
          first_accepted = $realtime;
          #0.2 dut.u_report.done = 1'b1;
        end
        #(released - $realtime) presetn = 1'b1;
        request_up = dut.u_cdc.u_event.request;
      end
      begin
        if (first && lead < 1000.0) begin
          #(asserted + lead - $realtime);
          @(posedge clk);
          first_accepted = $realtime;
          #0.2 dut.u_report.done = 1'b1;
        end
      end
      begin
        #(accepted + 0.2 - $realtime);
        dut.u_h_in.in_valid = 1'b1;
        dut.u_h_in.in_last  = 1'b1;
        #0.3;
        running = !`PENDING_CLEAR;
        early   = dut.u_cdc.event_pending[1];
        #1.0 taken = dut.u_cdc.event_pending[1];
        later = 1'b0;
        repeat (4) begin
          #1.0 later = later | dut.u_cdc.event_pending[1];
        end
      end
    join

    // Taken on the edge accepted + 1 ns, or dropped there and not taken later
    if (early || taken != running || (!running && later)) misaligned++;

    read_status();
  endtask

  // ---------------------------------------------------------------------------
  // Cases 1 and 2: event d ns after the release, -20 to +30 ns
  // ---------------------------------------------------------------------------
  task automatic test_after(bit first);
    string   name = first ? "pending" : "alone";
    real     d;
    real     lost_max = -1.0e9;
    real     kept_min = 1.0e9;
    real     sweep_kept;
    real     fall_max = 0.0;
    real     fall_min = 1.0e9;
    bit      lost;
    bit      expected;
    int      late_lost = 0;
    int      mismatch = 0;
    int      first_seen = 0;
    int      request_down = 0;
    int      runs = 0;
    int      kept_during = 0;
    int      runs_during = 0;

    misaligned = 0;
    for (int skew = 0; skew < 5; skew++) begin
      sweep_kept = 1.0e9;
      for (int step = 0; step <= 250; step++) begin
        d = -20.0 + 0.2 * step;
        event_trial(skew, d, 40.0, first);
        runs++;
        if (status[0]) first_seen++;
        if (first && !request_up) begin
          request_down++;
          continue;
        end
        lost = !status[1];

        // The pending register drops the event up to the clk edge on which
        // its clear falls, and delivers every later one
        expected = (accepted + 1.0 <= core_view_fall + 0.001);
        if (lost != expected) begin
          mismatch++;
          $display("PROBE prstloss %s against the clear rule: skew %0d d %0.2f lost %0b, clear fell %0.2f ns after the release",
                   name, skew, d, lost, core_view_fall - released);
        end
        if (core_view_fall - released > fall_max) fall_max = core_view_fall - released;
        if (core_view_fall - released < fall_min) fall_min = core_view_fall - released;

        if (lost && d > lost_max) lost_max = d;
        if (!lost && d < kept_min) kept_min = d;
        if (!lost && d < sweep_kept) sweep_kept = d;
        if (lost && d > sweep_kept) late_lost++;
        if (d < 0.0) begin
          runs_during++;
          if (!lost) kept_during++;
        end
      end
    end

    $display("PROBE prstloss %s lost up to %0.2f ns, first kept at %0.2f ns", name, lost_max, kept_min);
    $display("PROBE prstloss %s lost after first kept: %0d", name, late_lost);
    $display("PROBE prstloss %s H_ERROR taken off its edge: %0d", name, misaligned);
    $display("PROBE prstloss %s differs from the clear rule: %0d of %0d", name, mismatch, runs - request_down);
    $display("PROBE prstloss %s clear fell %0.2f to %0.2f ns after the release", name, fall_min, fall_max);
    $display("PROBE prstloss %s raised while presetn low: %0d of %0d kept", name, kept_during, runs_during);
    if (first) begin
      $display("PROBE prstloss %s first event in IRQ_STATUS: %0d of %0d", name, first_seen, runs);
      $display("PROBE prstloss %s first request down at the release, not judged: %0d of %0d", name, request_down, runs);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case 3: event from the assertion to the release of a 4-cycle pulse
  // ---------------------------------------------------------------------------
  task automatic test_during();
    int runs = 0;
    int kept = 0;

    misaligned = 0;
    for (int skew = 0; skew < 5; skew++) begin
      for (int step = 0; step < 100; step++) begin
        event_trial(skew, -20.0 + 0.2 * step, 20.0, 1'b0);
        runs++;
        if (status != 3'b000) begin
          kept++;
          $display("PROBE prstloss during ERROR skew %0d d %0.2f IRQ_STATUS %03b", skew, -20.0 + 0.2 * step, status);
        end
      end
    end
    $display("PROBE prstloss during 20 ns pulse: %0d of %0d kept", kept, runs);
    $display("PROBE prstloss during H_ERROR taken off its edge: %0d", misaligned);
  endtask

  // ---------------------------------------------------------------------------
  // Port-level H_ERROR offered s ns after the assertion of a 40 ns pulse
  // ---------------------------------------------------------------------------
  // An early h_last on beat 0 is offered on the first falling clk edge after
  // the offer time and is taken when h_ready allows.
  task automatic test_port();
    realtime offered;
    real     s;
    real     d;
    real     early_max = -1.0e9;
    real     late_min = 1.0e9;
    int      runs_during = 0;
    int      kept_during = 0;
    int      runs_after = 0;
    int      lost_after = 0;
    int      missing = 0;

    for (int skew = 0; skew < 5; skew++) begin
      for (int step = 0; step < 101; step++) begin
        s = (step < 60) ? 0.2 * step : 54.0 + 0.4 * (step - 60);
        pedge(4);
        cedge(skew + 1);
        asserted = $realtime + 10.3;
        released = asserted + 40.0;
        offered  = asserted + s;

        fork
          begin
            #(asserted - $realtime) presetn = 1'b0;
            #(released - $realtime) presetn = 1'b1;
          end
          begin
            #(offered - $realtime);
            @(negedge clk);
            h_valid = 1'b1;
            h_last  = 1'b1;
            while (!h_ready) @(negedge clk);
            accepted = $realtime + 0.5;
            @(negedge clk);
            h_valid = 1'b0;
            h_last  = 1'b0;
          end
        join

        read_status();
        d = accepted - released;
        if (h_error_edge != accepted + 1.0) missing++;
        if (d < 0.0) begin
          runs_during++;
          if (status[1]) kept_during++;
          if (d > early_max) early_max = d;
        end else begin
          runs_after++;
          if (!status[1]) lost_after++;
          if (d < late_min) late_min = d;
        end
      end
    end

    $display("PROBE prstloss port taken while presetn low: %0d of %0d kept, latest at %0.2f ns", kept_during, runs_during, early_max);
    $display("PROBE prstloss port taken after the release: %0d of %0d lost, earliest at %0.2f ns", lost_after, runs_after, late_min);
    $display("PROBE prstloss port beats without their H_ERROR: %0d", missing);
  endtask

  // ---------------------------------------------------------------------------
  // First event around the assertion, second 12 ns after the release
  // ---------------------------------------------------------------------------
  task automatic test_lead();
    real offset;
    real up_min = 1.0e9;
    real up_max = -1.0e9;
    int  runs = 0;
    int  first_seen = 0;
    int  lost = 0;

    misaligned = 0;
    for (int skew = 0; skew < 5; skew++) begin
      for (int step = 0; step < 101; step++) begin
        event_trial(skew, 12.0, 40.0, 1'b1, -8.0 + 0.2 * step);
        runs++;
        offset = first_accepted - asserted;
        if (request_up && offset < up_min) up_min = offset;
        if (request_up && offset > up_max) up_max = offset;
        if (status[0]) first_seen++;
        if (!status[1]) lost++;
      end
    end
    $display("PROBE prstloss lead request up at the release for first events %0.2f to %0.2f ns after the assertion", up_min, up_max);
    $display("PROBE prstloss lead first event in IRQ_STATUS: %0d of %0d", first_seen, runs);
    $display("PROBE prstloss lead second event at 12 ns lost: %0d of %0d", lost, runs);
    $display("PROBE prstloss lead H_ERROR taken off its edge: %0d", misaligned);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    pedge(1);
    power_on();
    $display("PROBE phase %0.3f", phase);
    if (test == "all" || test == "alone")   test_after(1'b0);
    if (test == "all" || test == "pending") test_after(1'b1);
    if (test == "all" || test == "during")  test_during();
    if (test == "all" || test == "port")    test_port();
    if (test == "all" || test == "lead")    test_lead();
    $display("PROBE done");
    $finish;
  end

endmodule
