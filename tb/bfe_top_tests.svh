// =============================================================================
// bfe_top_tests.svh : test sequences of the bfe_top testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] value;
    int          span;
    bring_up();
    set_config(8, 4, 0);
    apb_write(A_IRQ_ENABLE, 32'h1);
    send(CASE_WORKLOAD, GAP_FULL);
    wait_report(1, 60000);
    $display("FIGURE report_cycles %0d", report_cycles);
    if (report_cycles > BUDGET)
      fail($sformatf("report took %0d cycles, budget %0d", report_cycles, BUDGET));
    span = int'(t_done - t_first);

    // interrupt and counters
    pclk_wait(10);
    if (irq !== 1'b1) fail("irq low after the report with REPORT_DONE enabled");
    apb_touch(A_IRQ_STATUS);
    apb_touch(A_STATUS);
    apb_touch(A_SOUNDINGS);
    apb_read(A_REPORT_CYCLES, value);
    if (value !== 32'(report_cycles))
      fail($sformatf("REPORT_CYCLES read %0d, bench counted %0d", value, report_cycles));
    apb_read(A_TILE_CYCLES, value);
    $display("FIGURE tone_cycles %0d", (value + TONES / 2) / TONES);
    if (value < 32'(TONES * 50) || value > 32'(16 * span))
      fail($sformatf("TILE_CYCLES %0d outside %0d to %0d", value, TONES * 50, 16 * span));

    // singular values
    read_sv(0, TONES - 1);

    // clear, release
    apb_write(A_IRQ_STATUS, 32'h7);
    pclk_wait(3);
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");
    apb_touch(A_IRQ_STATUS);
    release_sv();
    wait_h_ready(300);
    pclk_wait(8);
    apb_touch(A_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Nb 4, 5, 6 and the second case back to back
  // ---------------------------------------------------------------------------
  task automatic test_soundings();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h1);
    set_config(4, 4, 0);
    send(CASE_WORKLOAD, GAP_FULL, 17);

    // a release while the report is pending must be ignored
    wait_state(C_REPORT, 4000);
    clk_wait(300);
    release_sv();
    finish_sounding(1, 60000, 1'b0);
    clk_wait(200);

    set_config(5, 4, 0);
    send(CASE_WORKLOAD, GAP_FULL, 17);
    clk_wait(50);
    release_sv();
    finish_sounding(2, 60000, 1'b0);

    set_config(6, 4, 0);
    send(CASE_WORKLOAD, GAP_FULL, 1, ORDER_SPECIAL);
    release_sv();
    finish_sounding(3, 60000, 1'b0);

    set_config(8, 4, 0);
    send(CASE_SECOND, GAP_FULL);
    release_sv();
    finish_sounding(4, 60000, 1'b1);

    set_config(5, 4, 0);
    send(CASE_SECOND, GAP_FULL, 5);
    release_sv();
    finish_sounding(5, 60000, 1'b0);
    release_sv();
    wait_h_ready(300);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep limits and the overrun flag
  // ---------------------------------------------------------------------------
  task automatic check_overrun(int cycles_due);
    logic [31:0] cycles;
    logic [31:0] flags;
    apb_read(A_REPORT_CYCLES, cycles);
    apb_read(A_IRQ_STATUS, flags);
    $display("report took %0d cycles, OVERRUN %0b", report_cycles, flags[EV_OVERRUN]);
    if (cycles_due >= 0 && report_cycles != cycles_due)
      fail($sformatf("last beat held to cycle %0d was accepted at %0d", cycles_due, report_cycles));
    if (flags[EV_OVERRUN] !== (cycles > 32'(BUDGET)))
      fail($sformatf("OVERRUN %0b with REPORT_CYCLES %0d", flags[EV_OVERRUN], cycles));
    apb_write(A_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_sweeps();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h7);

    // last beat held to exactly the budget, then one cycle more
    rr_mode    = RR_LAST_AT;
    rr_last_at = BUDGET;
    set_config(8, 1, 0);
    send(CASE_WORKLOAD, GAP_FULL, 0, ORDER_SPECIAL);
    finish_sounding(1, 40000, 1'b1);
    check_overrun(BUDGET);

    // field value 0 acts as 1
    rr_last_at = BUDGET + 1;
    set_config(8, 0, 0);
    send(CASE_WORKLOAD, GAP_FULL, 0, ORDER_SPECIAL);
    release_sv();
    finish_sounding(2, 40000, 1'b0);
    check_overrun(BUDGET + 1);

    rr_mode = RR_HIGH;
    set_config(8, 6, 0);
    send(CASE_WORKLOAD, GAP_FULL, 5);
    release_sv();
    finish_sounding(3, 80000, 1'b0);
    check_overrun(-1);

    // field value 7 acts as 6
    set_config(8, 7, 0);
    send(CASE_WORKLOAD, GAP_FULL, 5);
    release_sv();
    finish_sounding(4, 80000, 1'b0);
    check_overrun(-1);
    release_sv();
    wait_h_ready(300);
  endtask

  // ---------------------------------------------------------------------------
  // Report backpressure and input gaps
  // ---------------------------------------------------------------------------
  task automatic sv_reads_during_report(int count);
    int t;
    while (reports_done < count) begin
      pclk_wait($urandom_range(10, 60));
      if (core_state == C_REPORT && sv_marked > 1) begin
        t = $urandom_range(0, sv_marked - 1);
        read_sv(t, t);
      end
    end
  endtask

  task automatic test_backpressure();
    int nb;
    nb = (seed % 2 == 1) ? 8 : 5;
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h1);
    apb_gaps     = 1'b1;
    rr_mode      = RR_RANDOM;
    rr_percent   = 60;
    rr_stall_max = 1500;

    set_config(nb, 4, 0);
    send(CASE_WORKLOAD, GAP_SIXTH, 13 + seed);
    fork
      sv_reads_during_report(1);
    join_none
    finish_sounding(1, 150000, 1'b0);

    rr_percent = 35;
    set_config(nb, 4, 0);
    send(CASE_SECOND, GAP_RANDOM, 20 * seed);
    release_sv();
    fork
      sv_reads_during_report(2);
    join_none
    finish_sounding(2, 150000, 1'b0);
    release_sv();
    wait_h_ready(300);
  endtask

  // ---------------------------------------------------------------------------
  // Registers and APB responses
  // ---------------------------------------------------------------------------
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] again;
    bit          err;
    logic [11:0] unmapped  [10] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h400,
                                    12'h7FC, 12'hB90, 12'hB94, 12'hBFC, 12'hFFC};
    logic [11:0] read_only [6]  = '{A_STATUS, A_SOUNDINGS, A_REPORT_CYCLES, A_TILE_CYCLES,
                                    A_SV, 12'hB8C};

    // pclk side alone out of reset
    $assertoff;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_wait(24);
    $asserton;
    checks_on = 1'b1;
    #(0.41 * pclk_period);
    presetn = 1'b1;
    pclk_wait(10);

    // reset values
    for (int r = 0; r <= 5; r++) apb_touch(12'(4 * r));
    apb_touch(A_SOUNDINGS);
    apb_touch(A_REPORT_CYCLES);
    apb_touch(A_TILE_CYCLES);
    apb_touch(A_SV);
    apb_touch(12'hB8C);

    // field masks
    apb_write(A_CTRL, 32'hFFFF_FFFF);
    apb_touch(A_CTRL);
    apb_write(A_CTRL, 32'h0000_0000);
    apb_touch(A_CTRL);
    apb_write(A_THRESHOLD, 32'hFFFF_FFFF);
    apb_touch(A_THRESHOLD);
    apb_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_touch(A_IRQ_ENABLE);
    apb_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_touch(A_IRQ_STATUS);
    apb_write(A_CMD, 32'h0);
    apb_touch(A_CMD);

    // byte address bits are ignored
    apb_touch(12'h001);
    apb_touch(12'h002);
    apb_write(12'h007, 32'h0000_1234);
    apb_touch(A_THRESHOLD);
    apb_touch(12'h015);

    // unmapped and read-only addresses
    for (int i = 0; i < 10; i++) begin
      apb_touch(unmapped[i]);
      apb_write(unmapped[i], $urandom);
    end
    for (int i = 0; i < 6; i++) apb_write(read_only[i], $urandom);
    for (int r = 0; r <= 5; r++) apb_touch(12'(4 * r));

    // core out of reset
    apb_write(A_CTRL, 32'h43);
    apb_write(A_THRESHOLD, 32'h0);
    apb_write(A_IRQ_ENABLE, 32'h0);
    #(0.3 * period);
    rst_n = 1'b1;
    wait_cfg_synced();
    wait_status(ST_DROP, 1'b1);
    pclk_wait(16);
    read_counters();

    // a write to the singular-value window changes nothing
    apb_read(A_SV + 12'h38, value);
    apb_write(A_SV + 12'h38, ~value);
    apb_read(A_SV + 12'h38, again);
    if (again !== value) fail($sformatf("singular-value word changed by a write, %08h to %08h", value, again));
    resync();

    // rst_n asserted before the core could see the read
    fork
      begin
        apb_read_err(A_REPORT_CYCLES, value, err);
        if (!err) fail("read with rst_n asserted during it ended without pslverr");
      end
      begin
        while (m_state != M_SETUP) @(negedge pclk);
        #(0.25 * period);
        rst_n = 1'b0;
        clk_wait(40);
        #(0.3 * period);
        rst_n = 1'b1;
      end
    join
    wait_cfg_synced();
    wait_status(ST_DROP, 1'b1);
    resync();

    // interrupt enables
    h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, -1));
    pclk_wait(14);
    apb_touch(A_IRQ_STATUS);
    apb_write(A_IRQ_ENABLE, 32'h2);
    pclk_wait(3);
    if (irq !== 1'b1) fail("irq low with H_ERROR set and enabled");
    apb_write(A_IRQ_ENABLE, 32'h5);
    pclk_wait(3);
    apb_write(A_IRQ_STATUS, 32'h5);
    apb_touch(A_IRQ_STATUS);
    apb_write(A_IRQ_ENABLE, 32'h2);
    pclk_wait(3);
    apb_write(A_IRQ_STATUS, 32'h2);
    pclk_wait(3);
    if (irq !== 1'b0) fail("irq high after H_ERROR was cleared");
    apb_touch(A_IRQ_STATUS);

    // clear written near the event, swept over the event time
    for (int k = 0; k < 24; k++) begin
      int errors_before;
      errors_before = h_errors;
      h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, -1));
      while (h_errors == errors_before) @(negedge clk);
      clk_wait(k);
      apb_write(A_IRQ_STATUS, 32'h2);
      pclk_wait(12);
      apb_touch(A_IRQ_STATUS);
      apb_write(A_IRQ_STATUS, 32'h2);
    end
    pclk_wait(4);
    apb_touch(A_IRQ_STATUS);
    read_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration changed during a sounding, presetn alone
  // ---------------------------------------------------------------------------
  task automatic test_config();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h1);
    set_config(8, 4, 0);

    // Nb changed after the first beat, report held back
    rr_mode = RR_LOW;
    send(CASE_WORKLOAD, GAP_FULL, 7);
    wait_state(C_SOUND, 1000);
    apb_write(A_CTRL, 32'h41);
    wait_cfg_synced();
    wait_state(C_REPORT, 4000);
    clk_wait(6000);
    rr_mode = RR_HIGH;
    finish_sounding(1, 60000, 1'b0);

    // new Nb applies, presetn in mid-sounding
    send(CASE_WORKLOAD, GAP_FULL, 9);
    release_sv();
    while (!(snd_started == 2 && snd_beats >= 200)) @(negedge clk);
    apb_reset(5, 0.4);
    apb_touch(A_CTRL);
    apb_touch(A_THRESHOLD);
    apb_touch(A_IRQ_ENABLE);
    apb_touch(A_IRQ_STATUS);
    finish_sounding(2, 60000, 1'b0);

    // defaults apply, CTRL and THRESHOLD written during the sounding
    send(CASE_WORKLOAD, GAP_FULL, 7);
    release_sv();
    while (!(snd_started == 3 && snd_beats >= 50)) @(negedge clk);
    apb_write(A_CTRL, 32'h43);
    apb_write(A_THRESHOLD, 32'(THRESHOLD_CASE));
    wait_cfg_synced();
    finish_sounding(3, 60000, 1'b0);

    // threshold case
    send(CASE_WORKLOAD, GAP_FULL, 8);
    release_sv();
    finish_sounding(4, 60000, 1'b1);
    release_sv();
    wait_h_ready(300);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed soundings
  // ---------------------------------------------------------------------------
  task automatic test_framing();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h2);
    set_config(8, 4, 0);

    // h_last early on beat 300, good sounding right behind it
    h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 301, 300, -1));
    send(CASE_SECOND, GAP_FULL, 10);
    while (!(snd_started == 2 && snd_beats >= 100)) @(negedge clk);
    apb_write(A_CMD, 32'h1);
    finish_sounding(1, 60000, 1'b0);
    apb_write(A_IRQ_STATUS, 32'h7);

    // h_last late, on beat 460
    h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 461, 460, -1));
    send(CASE_WORKLOAD, GAP_FULL, 11);
    release_sv();
    finish_sounding(2, 60000, 1'b0);
    apb_write(A_IRQ_STATUS, 32'h7);

    // h_last missing, left by CMD.RESYNC
    h_jobs.push_back(make_job(CASE_SECOND, GAP_RANDOM, H_BEATS, -1, -1));
    release_sv();
    wait_jobs_done(src_jobs_done + 1, 20000);
    wait_status(ST_DROP, 1'b1);
    pclk_wait(10);
    apb_touch(A_IRQ_STATUS);
    resync();
    set_config(5, 4, 0);
    send(CASE_SECOND, GAP_FULL, 12);
    finish_sounding(3, 60000, 1'b1);
    release_sv();
    wait_h_ready(300);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h3);
    set_config(8, 4, 0);

    // in mid-H, during a transfer, with a read while the core is in reset
    send(CASE_WORKLOAD, GAP_FULL);
    do @(negedge clk); while (!(snd_beats >= 200 && h_valid && h_ready));
    #(0.2 * period);
    rst_n = 1'b0;
    fork
      begin
        pclk_wait(6);
        apb_touch(A_REPORT_CYCLES);
        apb_touch(A_SV);
      end
      clk_wait(60);
    join
    #(0.3 * period);
    rst_n = 1'b1;
    wait_jobs_done(1, 20000);
    pclk_wait(12);
    read_counters();

    // in mid-report, during a transfer
    send(CASE_WORKLOAD, GAP_FULL);
    do @(negedge clk); while (!(core_state == C_REPORT && rpt_k >= 100 && rpt_valid && rpt_ready));
    #(0.3 * period);
    rst_n = 1'b0;
    clk_wait(10);
    #(0.3 * period);
    rst_n = 1'b1;
    wait_status(ST_DROP, 1'b1);
    pclk_wait(12);
    read_counters();
    read_sv(0, 3);
    resync();

    // the source holds beat 455 with h_last across the reset, the next
    // sounding follows at once and must still use Nb 8
    h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, H_BEATS, H_BEATS - 1, H_BEATS - 1));
    send(CASE_WORKLOAD, GAP_FULL, 0, ORDER_SPECIAL);
    while (!src_paused) @(negedge clk);
    clk_wait(3);
    #(0.3 * period);
    rst_n = 1'b0;
    clk_wait(2);
    src_release = 1'b1;
    clk_wait(8);
    #(0.3 * period);
    rst_n = 1'b1;
    finish_sounding(1, 60000, 1'b0);
    release_sv();
    wait_h_ready(300);

    // a RESYNC written while STATUS.CORE_RESET reads 1 is ignored, late in
    // the reset too and behind a command that is still crossing, so the
    // drop state entered at the release stays
    for (int lead = 0; lead < 12; lead++) begin
      logic [31:0] status;
      if (lead >= 8) begin
        apb_write(A_CMD, 32'h2);
        clk_wait(lead - 8);
      end
      #(0.3 * period);
      rst_n = 1'b0;
      wait_status(ST_CORE_RESET, 1'b1);
      apb_write(A_CMD, 32'h1);
      clk_wait(lead < 8 ? lead : 2);
      #(0.3 * period);
      rst_n = 1'b1;
      wait_status(ST_CORE_RESET, 1'b0);
      pclk_wait(8);
      apb_read(A_STATUS, status);
      if (!status[ST_DROP]) fail($sformatf("RESYNC written during rst_n left the drop state (case %0d)", lead));
      resync();
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone
  // ---------------------------------------------------------------------------
  task automatic reset_during_access(bit write, logic [11:0] addr, int waits, logic [11:0] first_after);
    fork
      begin
        logic [31:0] value;
        bit          err;
        bit          aborted;
        apb_access(write, addr, 32'h41, value, err, aborted);
      end
      begin
        while (m_state != M_ACCESS) @(negedge pclk);
        pclk_wait(waits);
        #(0.1 * pclk_period);
        presetn = 1'b0;
        #(4.0 * pclk_period + 0.2 * pclk_period);
        presetn = 1'b1;
        apb_touch(first_after);
      end
    join
  endtask

  task automatic test_apb_reset();
    bring_up();
    apb_write(A_IRQ_ENABLE, 32'h1);
    set_config(8, 4, 0);

    // in mid-transfer on pclk-domain registers
    reset_during_access(1'b1, A_CTRL, 0, A_CTRL);
    reset_during_access(1'b0, A_THRESHOLD, 0, A_IRQ_ENABLE);
    wait_cfg_synced();
    apb_write(A_IRQ_ENABLE, 32'h1);
    set_config(8, 1, 0);

    send(CASE_WORKLOAD, GAP_FULL, 1, ORDER_SPECIAL);
    finish_sounding(1, 60000, 1'b0);

    // during pending core-domain reads
    reset_during_access(1'b0, A_SV + 12'(8 * 50), 1, A_CTRL);
    reset_during_access(1'b0, A_SV + 12'(8 * 51 + 4), 2, A_REPORT_CYCLES);
    reset_during_access(1'b0, A_TILE_CYCLES, 0, A_SV + 12'(8 * 51 + 4));
    pclk_wait(10);
    apb_touch(A_IRQ_STATUS);
    if (irq !== 1'b0) fail("irq high after presetn");
    apb_touch(A_STATUS);
    read_sv(48, 53);
    read_counters();
    release_sv();
    wait_h_ready(300);
    pclk_wait(8);
    apb_touch(A_STATUS);

    // two H_ERROR events raised while presetn is asserted, an early h_last
    // and the beat after it, are lost, so IRQ_STATUS reads 0 after the release
    begin
      int judged;
      judged = 0;
      for (int lead = 0; lead < 12; lead++) begin
        logic [31:0] value;
        int          errors_before;
        bit          both_taken;
        errors_before = h_errors;
        h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, 0));
        h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, -1));
        while (!src_paused) @(negedge clk);
        @(posedge pclk);
        #((0.1 + 0.07 * lead) * pclk_period);
        presetn = 1'b0;
        clk_wait(lead % 8);
        src_release = 1'b1;
        #(12.0 * pclk_period);
        both_taken = (h_errors == errors_before + 2);
        presetn = 1'b1;
        pclk_wait(40);
        apb_read(A_IRQ_STATUS, value);
        if (both_taken) begin
          judged++;
          if (value[EV_H_ERROR])
            fail($sformatf("H_ERROR raised while presetn was asserted reached IRQ_STATUS (case %0d)", lead));
        end
        wait_jobs_done(src_jobs_done + h_jobs.size() + (src_active ? 1 : 0), 2000);
        apb_write(A_IRQ_STATUS, 32'h7);
      end
      if (judged < 4) fail($sformatf("only %0d cases took both beats while presetn was asserted", judged));
    end

    // the same pair with presetn at its minimum length of 4 pclk cycles, so
    // that the beat after the early h_last, which waits out the abort, is
    // checked after the release: its H_ERROR is lost as well
    begin
      int judged;
      judged = 0;
      for (int lead = 0; lead < 24; lead++) begin
        logic [31:0] value;
        int          errors_before;
        bit          both_taken;
        realtime     asserted_at;
        errors_before = h_errors;
        h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, 0));
        h_jobs.push_back(make_job(CASE_WORKLOAD, GAP_FULL, 1, 0, -1));
        while (!src_paused) @(negedge clk);
        @(posedge pclk);
        #((0.1 + 0.033 * lead) * pclk_period);
        presetn = 1'b0;
        asserted_at = $realtime;
        clk_wait(6 + lead % 6);
        src_release = 1'b1;
        #(asserted_at + (4.0 + 0.05 * (lead % 3)) * pclk_period - $realtime);
        both_taken = (h_errors == errors_before + 2);
        presetn = 1'b1;
        pclk_wait(40);
        apb_read(A_IRQ_STATUS, value);
        if (both_taken) begin
          judged++;
          if (value[EV_H_ERROR])
            fail($sformatf("H_ERROR of a beat taken during a presetn of 4 pclk cycles reached IRQ_STATUS (case %0d)", lead));
        end
        wait_jobs_done(src_jobs_done + h_jobs.size() + (src_active ? 1 : 0), 2000);
        apb_write(A_IRQ_STATUS, 32'h7);
      end
      if (judged < 4) fail($sformatf("only %0d cases took both beats during a presetn of 4 pclk cycles", judged));
    end
    wait_cfg_synced();
  endtask

  // ---------------------------------------------------------------------------
  // Resets at minimum length, random start state, swept assertion time
  // ---------------------------------------------------------------------------
  bit background_stop = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_reads();
    logic [11:0] picks [8] = '{A_CTRL, A_THRESHOLD, A_STATUS, A_IRQ_STATUS, A_SOUNDINGS,
                               A_REPORT_CYCLES, A_TILE_CYCLES, A_SV};
    logic [11:0] a;
    background_busy = 1'b1;
    while (!background_stop) begin
      pclk_wait($urandom_range(2, 40));
      if (!presetn) continue;
      a = picks[$urandom_range(0, 7)];
      if (a == A_SV) a = A_SV + 12'(4 * $urandom_range(0, 2 * TONES - 1));
      apb_touch(a);
    end
    background_busy = 1'b0;
  endtask

  task automatic min_rst_n(real phase);
    #(phase * period);
    rst_n = 1'b0;
    #(8.0 * period);
    rst_n = 1'b1;
  endtask

  task automatic min_presetn(real phase);
    #(phase * period);
    presetn = 1'b0;
    #(4.0 * pclk_period);
    presetn = 1'b1;
  endtask

  // settle whatever the reset left: finish or drop the sounding, release the
  // store, leave the drop state
  task automatic recover();
    wait_jobs_done(src_jobs_done + h_jobs.size() + (src_active ? 1 : 0), 40000);
    pclk_wait(12);
    if (core_state == C_SOUND || core_state == C_REPORT) wait_report(reports_done + 1, 150000);
    if (core_state == C_OWNED) begin
      read_sv_sample(2);
      release_sv();
    end
    wait_cfg_synced();
    if (core_state == C_DROP) resync();
  endtask

  task automatic test_min_reset();
    int    nb_choice   [4] = '{4, 5, 6, 8};
    string reset_names [3] = '{"rst_n", "presetn", "both resets"};
    int kind;
    int delay;
    logic [31:0] value;
    bit          err;
    bit          aborted;
    int          outcomes [3];
    bring_up();
    apb_gaps     = 1'b1;
    rr_mode      = RR_RANDOM;
    rr_percent   = 70;
    rr_stall_max = 300;

    // random traffic, then one reset or both
    for (int round = 0; round < 3; round++) begin
      set_config(nb_choice[$urandom_range(0, 3)], 4, 0);
      apb_write(A_IRQ_ENABLE, 32'($urandom_range(0, 7)));
      send(CASE_WORKLOAD, GAP_RANDOM, $urandom_range(0, TONES - 1));
      background_stop = 1'b0;
      fork
        background_reads();
      join_none
      delay = $urandom_range(200, 9000);
      clk_wait(delay);
      kind = $urandom_range(0, 2);
      $display("round %0d: %s after %0d cycles in state %s", round, reset_names[kind], delay, core_state.name());
      case (kind)
        0: min_rst_n(0.31);
        1: min_presetn(0.47);
        default: fork
          min_rst_n(0.29);
          min_presetn(0.1 * $urandom_range(0, 60));
        join
      endcase
      background_stop = 1'b1;
      while (background_busy) @(negedge pclk);
      recover();
    end
    rr_mode = RR_HIGH;

    // presetn swept across a configuration resend
    for (int k = 0; k < 14; k++) begin
      apb_write(A_CTRL, 32'h43);
      min_presetn(0.13 + 2.3 * k);
      wait_cfg_synced();
    end

    // rst_n swept across a configuration resend
    for (int k = 0; k < 20; k++) begin
      apb_write(A_CTRL, (k % 2 == 1) ? 32'h43 : 32'h42);
      min_rst_n(0.17 + 1.6 * k);
      wait_cfg_synced();
    end
    resync();
    send(CASE_WORKLOAD, GAP_FULL, $urandom_range(0, TONES - 1));
    finish_sounding(reports_done + 1, 60000, 1'b0);
    release_sv();

    // rst_n swept across a core-domain read
    outcomes = '{0, 0, 0};
    for (int k = 0; k < 24; k++) begin
      fork
        begin
          apb_access(1'b0, (k % 2 == 0) ? A_SV + 12'(8 * k) : A_REPORT_CYCLES, '0, value, err, aborted);
          outcomes[aborted ? 2 : err ? 1 : 0]++;
        end
        begin
          while (m_state != M_SETUP) @(negedge pclk);
          min_rst_n(0.21 + 1.1 * k);
        end
      join
      wait_cfg_synced();
    end
    $display("rst_n across a core-domain read: %0d with data, %0d with pslverr", outcomes[0], outcomes[1]);
    resync();

    // presetn swept across a core-domain read, first access right after it
    outcomes = '{0, 0, 0};
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          apb_access(1'b0, A_SV + 12'(8 * k + 4), '0, value, err, aborted);
          outcomes[aborted ? 2 : err ? 1 : 0]++;
        end
        begin
          while (m_state != M_SETUP) @(negedge pclk);
          min_presetn(0.19 + 1.7 * k);
          apb_touch((k % 2 == 0) ? A_REPORT_CYCLES : A_SV + 12'(8 * k + 4));
        end
      join
    end
    $display("presetn across a core-domain read: %0d with data, %0d with pslverr, %0d abandoned",
             outcomes[0], outcomes[1], outcomes[2]);
    wait_cfg_synced();
    send(CASE_WORKLOAD, GAP_FULL, $urandom_range(0, TONES - 1));
    finish_sounding(reports_done + 1, 60000, 1'b0);
    release_sv();
    wait_h_ready(300);
  endtask
