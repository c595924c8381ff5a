// =============================================================================
// probe35_tb.sv : H_ERROR of a waiting beat around presetn
// =============================================================================
`timescale 1ns/1ps

module probe35_tb;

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
  // clk rises at n + 0.5 ns and pclk at phase + 2.5 + 5k ns. With a phase of
  // odd hundredths and presetn edges on tenths after a pclk edge, no presetn
  // edge falls on a clock edge or on the monitor's sample point.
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
  // Monitors, sampled 5 ps before each rising edge
  // ---------------------------------------------------------------------------
  localparam int NONE  = 0;
  localparam int FIRST = 1;
  localparam int CLOSE = 2;
  localparam int WAITS = 3;
  localparam int FILL  = 4;

  int      role      = NONE;
  int      port_role = NONE;
  realtime accept_time       [5];
  bit      accept_presetn    [5];
  bit      accept_core_reset [5];
  bit      accept_drop       [5];
  bit      accept_abort      [5];
  realtime check_time        [5];
  bit      check_core_reset  [5];
  bit      check_mark        [5];
  bit      check_event       [5];
  int      wait_cycles;
  bit      drop_ended_in_abort;
  int      stray_errors;
  int      transfers;
  int      strobes;
  realtime first_strobe;
  realtime core_release;
  bit      core_view;
  bit      apb_running;
  bit      refused;

  task automatic clear_monitors();
    for (int i = 0; i < 5; i++) begin
      accept_time[i]       = -1.0;
      accept_presetn[i]    = 1'b0;
      accept_core_reset[i] = 1'b0;
      accept_drop[i]       = 1'b0;
      accept_abort[i]      = 1'b0;
      check_time[i]        = -1.0;
      check_core_reset[i]  = 1'b0;
      check_mark[i]        = 1'b0;
      check_event[i]       = 1'b0;
    end
    wait_cycles         = 0;
    drop_ended_in_abort = 1'b0;
    stray_errors        = 0;
    transfers           = 0;
    strobes             = 0;
    first_strobe        = -1.0;
    core_release        = -1.0;
    refused             = 1'b0;
  endtask

  always @(negedge clk) begin
    realtime next_edge;
    bit      taken;

    #0.495;
    next_edge = $realtime + 0.005;

    // Check of the beat in the port register
    if (dut.u_h_in.h_error) begin
      if (port_role == FIRST || port_role == WAITS) begin
        check_time[port_role]       = next_edge;
        check_core_reset[port_role] = !dut.apb_core_rst_n;
`ifdef HAS_MARK
        check_mark[port_role]       = dut.u_h_in.in_apb_reset;
        check_event[port_role]      = dut.u_h_in.h_error_event;
`else
        check_event[port_role]      = 1'b1;
`endif
      end else begin
        stray_errors++;
      end
    end
    if (dut.u_h_in.hold && port_role == WAITS) wait_cycles++;
    if (port_role == CLOSE && dut.u_h_in.drop && dut.u_h_in.in_valid && dut.u_h_in.in_last && dut.engine_clear)
      drop_ended_in_abort = 1'b1;

    // Event crossing, clk side
    if (dut.u_cdc.event_taken && dut.u_cdc.event_pending[1]) transfers++;
    if (!core_view && dut.apb_core_rst_n) core_release = next_edge - 1.0;
    core_view = dut.apb_core_rst_n;

    // Beat accepted on the coming edge
    taken = h_valid && h_ready;
    if (taken && role != NONE) begin
      accept_time[role]       = next_edge;
      accept_presetn[role]    = presetn;
      accept_core_reset[role] = !dut.apb_core_rst_n;
      accept_drop[role]       = dut.u_h_in.drop;
      accept_abort[role]      = dut.engine_clear;
    end
    if (!dut.u_h_in.hold) port_role = taken ? role : NONE;
  end

  // Event strobes that IRQ_STATUS takes, and a request that is already up
  // on the first edge out of the APB reset and so is acknowledged only
  always @(negedge pclk) begin
    #2.495;
    if (dut.u_cdc.event_strobe && dut.u_cdc.event_data[1] && dut.apb_rst_n) begin
      strobes++;
      if (first_strobe < 0.0) first_strobe = $realtime + 0.005;
    end
    if (!apb_running && dut.apb_rst_n && dut.u_cdc.u_event.request_seen) refused = 1'b1;
    apb_running = dut.apb_rst_n;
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

  // ---------------------------------------------------------------------------
  // Bring-up and recovery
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
    repeat (30) @(posedge clk);
    #0.37 presetn = 1'b1;
    repeat (7) @(posedge clk);
    #0.21 rst_n = 1'b1;
    pedge(1);
    wait_synced();
    leave_drop();
  endtask

  // Idle sounding, empty port register and h_ready high
  task automatic wait_idle();
    int cycles = 0;
    @(negedge clk);
    while (!(h_ready && dut.u_sounding.state == 3'd0 && !dut.u_h_in.drop && !dut.u_h_in.in_valid)) begin
      @(negedge clk);
      cycles++;
      if (cycles == 5000) begin
        $display("PROBE ERROR block not idle after 5000 cycles at %0.1f ns", $realtime);
        if (dut.u_h_in.drop) leave_drop();
        cycles = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // H source
  // ---------------------------------------------------------------------------
  // A beat is offered on a falling clk edge on which h_ready is high, so it is
  // accepted on the next rising edge. Gaps of any length are legal, so the
  // source may wait for h_ready before it raises h_valid.
  task automatic put(int beat_role, logic last, logic [127:0] data);
    h_valid = 1'b0;
    while (!h_ready) @(negedge clk);
    role    = beat_role;
    h_last  = last;
    h_data  = data;
    h_valid = 1'b1;
    @(negedge clk);
    h_valid = 1'b0;
    h_last  = 1'b0;
    role    = NONE;
  endtask

  task automatic fill_sounding();
    @(negedge clk);
    for (int n = 0; n < 455; n++) begin
      put(FILL, 1'b0, {4{16'(n * 37), 16'(n * 11 + 5)}});
    end
  endtask

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------
  // presetn falls phi ns after a pclk edge and is held for length ns. The first
  // beat of interest is offered for the offset-th clk edge after the assertion
  // (during) or after the release (late).
  //   early: beat 0 with h_last, and the next beat with h_last on the edge
  //          after it, which waits out the abort
  //   drop:  beats 0 to 454, then beat 455 without h_last, a beat with h_last
  //          gap edges later that ends the drop state during the abort, and
  //          beat 0 with h_last on the edge after it, which waits
  realtime asserted;
  realtime released;
  logic [2:0] status;

  // Times in the log are taken from the release, and -999 marks none
  function automatic real since_release(realtime at);
    return (at < 0.0) ? -999.0 : at - released;
  endfunction

  task automatic trial(string name, bit late, real phi, real length, int offset, int gap);
    realtime anchor;
    realtime last_check;
    string   mode;
    bit      drop_case;
    bit      judged;
    string   reason;

    drop_case = (name == "drop");
    mode = "during";
    if (late) mode = "late";
    wait_idle();
    if (drop_case) fill_sounding();
    clear_monitors();
    core_view = dut.apb_core_rst_n;

    @(posedge pclk);
    asserted = $realtime + phi;
    released = asserted + length;
    anchor   = late ? released : asserted;

    fork
      begin
        #(asserted - $realtime) presetn = 1'b0;
        #(released - $realtime) presetn = 1'b1;
      end
      begin
        #(anchor - $realtime);
        repeat (offset - 1) @(posedge clk);
        @(negedge clk);
        if (drop_case) begin
          put(FIRST, 1'b0, 128'h455);
          repeat (gap - 1) @(negedge clk);
          put(CLOSE, 1'b1, 128'h1);
        end else begin
          put(FIRST, 1'b1, 128'h0);
        end
        if (h_ready) put(WAITS, 1'b1, 128'h0);
      end
    join

    // IRQ_STATUS 40 pclk cycles after the release and the last check
    wait_idle();
    last_check = (check_time[WAITS] > check_time[FIRST]) ? check_time[WAITS] : check_time[FIRST];
    if (last_check > $realtime) #(last_check - $realtime);
    pedge(40);
    apb(1'b0, 12'h010, 32'h0);
    status = apb_data[2:0];
    apb(1'b1, 12'h010, 32'h7);
    wait_synced();

    // The case happened only when every step below was seen
    reason = "";
    if (accept_time[FIRST] < 0.0) reason = "first-not-taken";
    else if (accept_time[WAITS] < 0.0) reason = "no-waiting-beat";
    else if (drop_case && accept_time[CLOSE] < 0.0) reason = "close-not-taken";
    else if (drop_case && !(accept_drop[CLOSE] && accept_abort[CLOSE] && drop_ended_in_abort))
      reason = "close-not-in-drop-abort";
    else if (accept_time[WAITS] != (drop_case ? accept_time[CLOSE] : accept_time[FIRST]) + 1.0)
      reason = "waiting-beat-not-next";
    else if (wait_cycles < 5) reason = "did-not-wait";
    else if (check_time[WAITS] < 0.0 || check_time[FIRST] < 0.0) reason = "check-missing";
    else if (!late) begin
      if (accept_presetn[FIRST] || accept_presetn[WAITS] || (drop_case && accept_presetn[CLOSE]))
        reason = "taken-after-release";
      else if (!accept_core_reset[WAITS]) reason = "taken-before-core-view";
      else if (!check_core_reset[FIRST]) reason = "first-checked-after-core-view";
      else if (check_core_reset[WAITS]) reason = "checked-before-core-release";
    end else begin
      if (accept_time[FIRST] < released + 15.0) reason = "taken-before-15ns";
    end
    judged = (reason == "");
    if (judged) reason = "judged";

    $display("TRIAL test=%s mode=%s phase=%0.2f phi=%0.1f length=%0.1f offset=%0d gap=%0d result=%s irq_h_error=%0b strobes=%0d transfers=%0d refused=%0b wait=%0d first_taken=%0.3f close_taken=%0.3f wait_taken=%0.3f first_check=%0.3f wait_check=%0.3f core_release=%0.3f first_strobe=%0.3f first_presetn=%0b wait_presetn=%0b wait_view=%0b first_check_view=%0b wait_check_view=%0b mark=%0b event=%0b stray=%0d",
             name, mode, phase, phi, length, offset, gap, reason, status[1],
             strobes, transfers, refused, wait_cycles,
             since_release(accept_time[FIRST]), since_release(accept_time[CLOSE]),
             since_release(accept_time[WAITS]), since_release(check_time[FIRST]),
             since_release(check_time[WAITS]), since_release(core_release),
             since_release(first_strobe), accept_presetn[FIRST], accept_presetn[WAITS],
             accept_core_reset[WAITS], check_core_reset[FIRST], check_core_reset[WAITS],
             check_mark[WAITS], check_event[WAITS], stray_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Sweeps
  // ---------------------------------------------------------------------------
  // phi takes odd tenths over the pclk period and length 20.0, 20.2 and 20.4 ns
  // (4.0 to 4.08 pclk cycles), so that no presetn edge lands on a pclk edge.
  real lengths [3] = '{20.0, 20.2, 20.4};

  task automatic sweep_during(string name, int first_offset, int last_offset, int gaps);
    for (int p = 0; p < 25; p++) begin
      for (int l = 0; l < 3; l++) begin
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          for (int gap = 3; gap < 3 + gaps; gap++) begin
            trial(name, 1'b0, 0.1 + 0.2 * p, lengths[l], offset, gap);
          end
        end
      end
    end
  endtask

  task automatic sweep_late(string name, int gaps);
    for (int p = 0; p < 25; p += 2) begin
      for (int offset = 15; offset <= 60; offset += 3) begin
        for (int gap = 3; gap < 3 + 2 * gaps; gap += 2) begin
          trial(name, 1'b1, 0.1 + 0.2 * p, lengths[p % 3], offset, gap);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    pedge(1);
    power_on();
    $display("PROBE phase %0.3f test %s", phase, test);
    if (test == "all" || test == "early")      sweep_during("early", 3, 14, 1);
    if (test == "all" || test == "drop")       sweep_during("drop", 3, 10, 2);
    if (test == "all" || test == "late_early") sweep_late("early", 1);
    if (test == "all" || test == "late_drop")  sweep_late("drop", 2);
    $display("PROBE done");
    $finish;
  end

endmodule
