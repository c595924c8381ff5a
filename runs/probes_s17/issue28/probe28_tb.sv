// =============================================================================
// probe28_tb.sv : clock-crossing latencies of bfe_top at rated clocks
// =============================================================================
`timescale 1ns/1ps

module probe28_tb;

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
  // clk rises at n + 0.5 ns and pclk at phase + 2.5 + 5k ns, so one run
  // holds one phase of pclk within the clk period.
  real   phase = 0.31;
  string test  = "all";
  bit    trace = 1'b0;

  initial begin
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    fork
      forever #0.5 clk = ~clk;
      begin
        #(phase);
        forever #2.5 pclk = ~pclk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Edge monitors, sampled between edges
  // ---------------------------------------------------------------------------
  realtime last_clk_rise;
  realtime last_pclk_rise;
  realtime release_edge  = -1.0;
  realtime irq_set_edge [3] = '{-1.0, -1.0, -1.0};
  realtime h_ready_rise  = -1.0;
  realtime h_ready_fall  = -1.0;
  realtime apb_reset_edge = -1.0;
  logic    h_ready_seen  = 1'b0;
  logic    apb_rst_seen  = 1'b1;

  always @(posedge clk)  last_clk_rise  = $realtime;
  always @(posedge pclk) last_pclk_rise = $realtime;

  always @(negedge clk) begin
    if (dut.u_cdc.sv_release) release_edge = $realtime + 0.5;
    if (h_ready && !h_ready_seen) h_ready_rise = last_clk_rise;
    if (!h_ready && h_ready_seen) h_ready_fall = last_clk_rise;
    h_ready_seen = h_ready;
  end

  always @(negedge pclk)
    if (trace)
      $display("TRACE %0.2f sel %0b en %0b rdy %0b wr %0b addr %03h dirty %0b idle %0b valid %0b req %0b ack %0b armed %0b shadow %0b rst %0b h_ready %0b",
               $realtime, psel, penable, pready, pwrite, paddr, dut.u_apb_regs.cfg_dirty, dut.cfg_idle,
               dut.status_cfg_valid, dut.u_cdc.u_cfg.request, dut.u_cdc.u_cfg.acknowledge,
               dut.u_cdc.u_cfg.armed, dut.shadow_valid, dut.core_rst_n, h_ready);

  always @(negedge pclk) begin
    for (int i = 0; i < 3; i++)
      if (dut.u_apb_regs.event_strobe && dut.u_apb_regs.event_data[i]) irq_set_edge[i] = $realtime + 2.5;
    if (!dut.apb_rst_n && apb_rst_seen) apb_reset_edge = last_pclk_rise;
    apb_rst_seen = dut.apb_rst_n;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // Inputs change 0.1 ns after a pclk edge, never on it. A transfer is
  // called just after an edge, so its setup phase is the cycle that follows,
  // and it returns 0.1 ns after the edge that ends it (apb_end).
  realtime     apb_end;
  int          apb_waits;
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
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      apb_waits++;
    end
    apb_data  = prdata;
    apb_error = pslverr;
    @(posedge pclk);
    apb_end = $realtime;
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

  realtime core_released;

  task automatic core_pulse(int cycles, real offset);
    @(posedge clk);
    #(offset) rst_n = 1'b0;
    cedge(cycles);
    #(offset) rst_n = 1'b1;
    core_released = $realtime;
  endtask

  task automatic recover();
    pedge(2);
    wait_synced();
    leave_drop();
    apb(1'b1, 12'h010, 32'h7);
    pedge(4);
  endtask

  // Early h_last on beat 0, taken on the returned edge. rst_n is asserted
  // delay ns after that edge unless delay is negative.
  task automatic error_beat(real delay, output realtime accepted);
    @(negedge clk);
    h_valid = 1'b1;
    h_last  = 1'b1;
    while (!h_ready) @(negedge clk);
    accepted = $realtime + 0.5;
    if (delay >= 0.0)
      fork
        #(0.5 + delay) rst_n = 1'b0;
      join_none
    @(negedge clk);
    h_valid = 1'b0;
    h_last  = 1'b0;
  endtask

  // Second event (overrun) gap cycles after a first (report done), each
  // high for one cycle. raised is the clk edge that takes the second into
  // the pending register, and gap 0 raises the second alone.
  realtime raised;

  task automatic force_pair(int gap);
    @(negedge clk);
    fork
      if (gap > 0) begin
        force dut.report_done = 1'b1;
        @(negedge clk);
        release dut.report_done;
      end
      begin
        repeat (gap) @(negedge clk);
        force dut.overrun = 1'b1;
        raised = $realtime + 0.5;
        @(negedge clk);
        release dut.overrun;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Core-domain read wait states
  // ---------------------------------------------------------------------------
  task automatic test_reads();
    int first;
    int waits [2][4];
    for (int kind = 0; kind < 2; kind++) begin
      for (int gap = 0; gap < 4; gap++) begin
        pedge(12);
        apb(1'b0, kind ? 12'h800 : 12'h018, 32'h0);
        first = apb_waits;
        pedge(gap);
        apb(1'b0, kind ? 12'h804 : 12'h01C, 32'h0);
        waits[kind][gap] = apb_waits;
        if (gap == 3) $display("PROBE reads kind %0d alone %0d", kind, first);
      end
      $display("PROBE reads kind %0d gap0 %0d gap1 %0d gap2 %0d gap3 %0d",
               kind, waits[kind][0], waits[kind][1], waits[kind][2], waits[kind][3]);
    end
    pedge(12);
    apb(1'b0, 12'h000, 32'h0);
    $display("PROBE reads pclk register waits %0d", apb_waits);
  endtask

  // ---------------------------------------------------------------------------
  // CTRL write to STATUS.CFG_SYNCED, read at k pclk cycles after the write
  // ---------------------------------------------------------------------------
  task automatic test_cfg();
    int          found;
    int          worst = 0;
    logic [31:0] value;
    for (int gap = -1; gap <= 8; gap++) begin
      found = -1;
      for (int k = 0; k <= 16 && found < 0; k++) begin
        pedge(40);
        if (gap >= 0) begin
          apb(1'b1, 12'h000, 32'h11);
          apb(1'b1, 12'h004, 32'h10 + k);
          pedge(gap);
        end
        value = 32'h40 | 32'(k[1:0]);
        apb(1'b1, 12'h000, value);
        pedge(k);
        apb(1'b0, 12'h00C, 32'h0);
        if (apb_data[0]) begin
          found = k;
          if (dut.u_cdc.shadow_nb !== value[1:0] || dut.u_cdc.shadow_sweeps !== value[6:4])
            $display("PROBE cfg ERROR shadow differs with CFG_SYNCED 1");
        end
      end
      $display("PROBE cfg gap %0d first read with CFG_SYNCED 1 starts %0d pclk edges after the write", gap, found);
      if (found > worst) worst = found;
    end
    $display("PROBE cfg worst %0d pclk cycles", worst);
  endtask

  // ---------------------------------------------------------------------------
  // CMD write to the core edge that acts on it
  // ---------------------------------------------------------------------------
  task automatic test_cmd();
    realtime written;
    real     latency;
    real     worst = 0.0;
    for (int gap = -1; gap <= 8; gap++) begin
      pedge(40);
      if (gap >= 0) begin
        apb(1'b1, 12'h008, 32'h1);
        apb(1'b1, 12'h008, 32'h1);
        pedge(gap);
      end
      apb(1'b1, 12'h008, 32'h2);
      written = apb_end;
      while (release_edge < written) @(posedge clk);
      latency = release_edge - written;
      $display("PROBE cmd gap %0d acts %0.3f ns after the write", gap, latency);
      if (latency > worst) worst = latency;
    end
    $display("PROBE cmd worst %0.3f ns", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Core event to IRQ_STATUS
  // ---------------------------------------------------------------------------
  task automatic test_event();
    realtime accepted;
    real     latency;
    real     worst = 0.0;

    // Port-level H_ERROR, no transfer under way
    pedge(20);
    irq_set_edge[1] = -1.0;
    error_beat(-1.0, accepted);
    while (irq_set_edge[1] < accepted) @(posedge pclk);
    $display("PROBE event h_error alone %0.3f ns from the accepting edge", irq_set_edge[1] - accepted);
    pedge(1);
    apb(1'b0, 12'h010, 32'h0);
    if (!apb_data[1]) $display("PROBE event ERROR IRQ_STATUS.H_ERROR not read as 1");
    apb(1'b1, 12'h010, 32'h7);

    // Second event gap cycles after a first, counted from the edge before
    // the one that takes it into the pending register, at each of the five
    // clk edges of a pclk period
    for (int gap = 0; gap <= 40; gap++) begin
      for (int skew = 0; skew < 5; skew++) begin
        pedge(20);
        cedge(skew);
        force_pair(gap);
        while (irq_set_edge[2] < raised) @(posedge pclk);
        latency = irq_set_edge[2] - (raised - 1.0);
        if (latency > worst) worst = latency;
        if (gap <= 2 || gap % 8 == 0) $display("PROBE event gap %0d skew %0d %0.3f ns", gap, skew, latency);
      end
    end
    $display("PROBE event worst %0.3f ns", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Events raised shortly before rst_n
  // ---------------------------------------------------------------------------
  task automatic test_rst_loss();
    realtime accepted;
    real     d;
    real     lost_max = -1.0;
    real     kept_min = 1.0e9;

    apb(1'b1, 12'h010, 32'h7);

    // Port-level H_ERROR alone
    for (int skew = 0; skew < 5; skew++) begin
      for (int step = 0; step < 30; step++) begin
        d = 0.1 + 0.2 * step;
        cedge(skew);
        error_beat(d, accepted);
        cedge(12);
        #0.3 rst_n = 1'b1;
        pedge(20);
        apb(1'b0, 12'h010, 32'h0);
        if (!apb_data[1] && d > lost_max) lost_max = d;
        if (apb_data[1] && d < kept_min) kept_min = d;
        recover();
      end
    end
    $display("PROBE rstloss alone lost up to %0.2f ns, first kept at %0.2f ns", lost_max, kept_min);

    // Second event one to three cycles after a first, forced at the crossing
    for (int gap = 1; gap <= 3; gap++) begin
      lost_max = -1.0;
      kept_min = 1.0e9;
      for (int skew = 0; skew < 5; skew++) begin
        for (int step = 0; step < 40; step++) begin
          d = 26.1 + 0.3 * step;
          cedge(skew);
          force_pair(gap);
          #(raised - 1.0 + d - $realtime) rst_n = 1'b0;
          cedge(10);
          #0.3 rst_n = 1'b1;
          pedge(20);
          apb(1'b0, 12'h010, 32'h0);
          if (!apb_data[2] && d > lost_max) lost_max = d;
          if (apb_data[2] && d < kept_min) kept_min = d;
          recover();
        end
      end
      $display("PROBE rstloss gap %0d lost up to %0.2f ns, first kept at %0.2f ns", gap, lost_max, kept_min);
    end
  endtask

  // ---------------------------------------------------------------------------
  // h_ready and apb_pready around the resets
  // ---------------------------------------------------------------------------
  task automatic test_resets();
    realtime asserted;
    realtime released;
    realtime second;
    real     latency;
    real     worst;
    real     offset;
    int      edges;

    // presetn asserted: clk edges from the second pclk edge to h_ready low
    for (int trial = 0; trial < 4; trial++) begin
      pedge(10);
      #(0.7 + trial) presetn = 1'b0;
      asserted = $realtime;
      pedge(2);
      second = last_pclk_rise;
      while (h_ready) @(negedge clk);
      h_ready_fall = last_clk_rise;
      edges = int'($ceil(h_ready_fall - second));
      pedge(6);
      $display("PROBE presetn asserted: h_ready fell on clk edge %0d after the second pclk edge (%0.3f ns), APB registers reset %0.3f ns after it",
               edges, h_ready_fall - second, apb_reset_edge + 5.0 - second);
      #1.3 presetn = 1'b1;
      pedge(2);
      wait_synced();
    end

    // presetn released with rst_n high
    worst = 0.0;
    for (int trial = 0; trial < 8; trial++) begin
      pedge(10);
      #0.9 presetn = 1'b0;
      repeat (5 + trial) @(posedge pclk);
      #(0.01 + 0.61 * trial) presetn = 1'b1;
      released = $realtime;
      while (!h_ready) @(negedge clk);
      #0.2 latency = h_ready_rise - released;
      if (latency > worst) worst = latency;
      pedge(4);
    end
    $display("PROBE presetn released: h_ready high at most %0.3f ns later", worst);

    // rst_n released with presetn high, lengths 8 to 47 clk cycles
    worst = 0.0;
    for (int length = 8; length < 48; length++) begin
      pedge(12);
      core_pulse(length, 0.01 + 0.024 * (length - 8));
      released = $realtime;
      while (!h_ready) @(negedge clk);
      #0.2 latency = h_ready_rise - released;
      if (latency > worst) worst = latency;
      pedge(4);
      leave_drop();
    end
    $display("PROBE rst_n released: h_ready high at most %0.3f ns later", worst);

    // rst_n released with a CTRL write set up m pclk edges after the pulse starts
    worst = 0.0;
    for (int m = 0; m < 12; m++) begin
      pedge(12);
      fork
        core_pulse(20, 0.37);
        begin
          pedge(m);
          apb(1'b1, 12'h004, 32'(m));
        end
      join
      released = core_released;
      while (!h_ready) @(negedge clk);
      #0.2 latency = h_ready_rise - released;
      if (latency > worst) worst = latency;
      $display("PROBE rst_n released, write set up on edge %0d: h_ready high %0.3f ns later", m, latency);
      pedge(4);
      leave_drop();
    end
    $display("PROBE rst_n released around a CTRL write: h_ready high at most %0.3f ns later", worst);

    // Both asserted, released offset ns apart, from the later release
    worst = 0.0;
    for (int trial = 0; trial < 48; trial++) begin
      offset = -60.0 + 2.57 * trial;
      pedge(10);
      #0.3 rst_n = 1'b0;
      presetn = 1'b0;
      cedge(30);
      if (offset >= 0.0) begin
        #0.2 presetn = 1'b1;
        #(offset) rst_n = 1'b1;
      end else begin
        #0.2 rst_n = 1'b1;
        #(-offset) presetn = 1'b1;
      end
      released = $realtime;
      while (!h_ready) @(negedge clk);
      #0.2 latency = h_ready_rise - released;
      if (latency > worst) worst = latency;
      pedge(4);
      leave_drop();
    end
    $display("PROBE both released: h_ready high at most %0.3f ns after the later release", worst);

    // Wait states of an access set up on the k-th pclk edge after presetn
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 1; k <= 5; k++) begin
        pedge(10);
        #0.9 presetn = 1'b0;
        pedge(5);
        #1.7 presetn = 1'b1;
        pedge(k);
        case (kind)
          0: apb(1'b0, 12'h000, 32'h0);
          1: apb(1'b1, 12'h014, 32'h0);
          2: apb(1'b0, 12'h00C, 32'h0);
          default: apb(1'b0, 12'h018, 32'h0);
        endcase
        $display("PROBE after presetn kind %0d setup on edge %0d: %0d wait states, pslverr %0b", kind, k, apb_waits, apb_error);
        pedge(4);
        wait_synced();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full sounding: REPORT_DONE and CMD.SV_RELEASE to h_ready
  // ---------------------------------------------------------------------------
  realtime last_report_edge = -1.0;

  always @(negedge clk)
    if (rpt_valid && rpt_last && rpt_ready) last_report_edge = $realtime + 0.5;

  task automatic test_owned();
    int beat = 0;
    bit taken = 1'b0;

    // Beats change on falling edges, and h_ready seen there decides the next rising edge
    @(negedge clk);
    h_valid = 1'b1;
    h_data  = {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_0FFF}};
    while (beat < 456) begin
      taken = h_valid && h_ready;
      @(negedge clk);
      if (taken) begin
        beat++;
        h_data = {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_0FFF}};
        h_last = (beat == 455);
        h_valid = (beat < 456);
      end
    end
    h_last = 1'b0;
    while (!dut.sv_owned) @(posedge clk);
    while (irq_set_edge[0] < last_report_edge) @(posedge pclk);
    $display("PROBE owned REPORT_DONE in IRQ_STATUS %0.3f ns after the last report beat", irq_set_edge[0] - last_report_edge);
    pedge(10);
    apb(1'b1, 12'h008, 32'h2);
    while (!h_ready) @(negedge clk);
    #0.2;
    $display("PROBE owned SV_RELEASE acts %0.3f ns and h_ready rises %0.3f ns after the write",
             release_edge - apb_end, h_ready_rise - apb_end);
  endtask

  // ---------------------------------------------------------------------------
  // Beat after a drop-ending h_last during an abort
  // ---------------------------------------------------------------------------
  task automatic test_drop_abort();
    int      beat = 0;
    int      ready_high = 0;
    bit      taken;
    realtime accepted [$];
    realtime started = -1.0;

    // Beat 455 without h_last, then a beat with h_last and one more
    @(negedge clk);
    h_valid = 1'b1;
    while (beat < 458) begin
      taken = h_valid && h_ready;
      @(negedge clk);
      if (taken) begin
        accepted.push_back($realtime - 0.5);
        beat++;
        h_last  = (beat == 456);
        h_valid = (beat < 458);
      end
    end
    h_last = 1'b0;
    while (started < 0.0) begin
      if (h_ready) ready_high++;
      if (dut.start) started = $realtime + 0.5;
      @(negedge clk);
    end
    $display("PROBE dropabort beat 455 at %0.1f, drop-ending beat at %0.1f, next beat at %0.1f",
             accepted[455], accepted[456], accepted[457]);
    $display("PROBE dropabort the waiting beat starts a sounding at %0.1f (%0.0f cycles later), h_ready high in %0d of those cycles, beat index %0d",
             started, started - accepted[457], ready_high, dut.u_h_in.beat_index);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    pedge(1);
    power_on();
    $display("PROBE phase %0.3f", phase);
    if (test == "all" || test == "reads")  test_reads();
    if (test == "all" || test == "cfg")    test_cfg();
    if (test == "all" || test == "cmd")    test_cmd();
    if (test == "all" || test == "event")  test_event();
    if (test == "all" || test == "resets") test_resets();
    if (test == "all" || test == "rstloss") test_rst_loss();
    if (test == "owned") test_owned();
    if (test == "dropabort") test_drop_abort();
    $display("PROBE done");
    $finish;
  end

endmodule
