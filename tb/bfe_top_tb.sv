// =============================================================================
// bfe_top_tb.sv : self-checking testbench of bfe_top
// =============================================================================
`timescale 1ns/1ps

module bfe_top_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int TONES          = 114;
  localparam int TILES          = 12;
  localparam int H_BEATS        = 456;
  localparam int BUDGET         = 14000;

  // Edges after a reset is asserted until the domain's ready register falls
  // (two synchronizer stages and the register itself)
  localparam int RESET_EDGES    = 3;
  localparam int THRESHOLD_CASE = 48;

  localparam logic [11:0] A_CTRL          = 12'h000;
  localparam logic [11:0] A_THRESHOLD     = 12'h004;
  localparam logic [11:0] A_CMD           = 12'h008;
  localparam logic [11:0] A_STATUS        = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] A_SOUNDINGS     = 12'h018;
  localparam logic [11:0] A_REPORT_CYCLES = 12'h01C;
  localparam logic [11:0] A_TILE_CYCLES   = 12'h020;
  localparam logic [11:0] A_SV            = 12'h800;
  localparam logic [11:0] A_SV_END        = 12'hB90;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0040;

  localparam int ST_CFG_SYNCED = 0;
  localparam int ST_DROP       = 1;
  localparam int ST_BUSY       = 2;
  localparam int ST_SV_OWNED   = 3;
  localparam int ST_CORE_RESET = 4;

  localparam int EV_REPORT_DONE = 0;
  localparam int EV_H_ERROR     = 1;
  localparam int EV_OVERRUN     = 2;

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_SECOND   = 1;

  // special tones of the workload case (zero, full scale, full scale
  // positive, rank one, rank two, invariant block, invariant mixed, identity)
  localparam int SPECIAL [8] = '{9, 23, 40, 57, 71, 88, 101, 113};

  localparam int ORDER_ROTATED = 0;
  localparam int ORDER_SPECIAL = 1;

  localparam int GAP_FULL   = 0;
  localparam int GAP_SIXTH  = 1;
  localparam int GAP_RANDOM = 2;

  localparam int RR_HIGH    = 0;
  localparam int RR_LOW     = 1;
  localparam int RR_RANDOM  = 2;
  localparam int RR_LAST_AT = 3;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  real period      = 1.0;
  real pclk_half   = 2.508;
  real pclk_period = 5.016;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic         h_valid = 1'b0;
  logic         h_ready;
  logic [127:0] h_data  = '0;
  logic         h_last  = 1'b0;

  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         rpt_last;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic [288:0] pt_in = '0;
  logic [288:0] pt_out;

  bfe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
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

  // pclk runs 0.32% slow of 5 ns so that its phase against clk drifts
  // through a full clk cycle every 63 pclk cycles
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    pclk_half   = 2.508 * period;
    pclk_period = 2.0 * pclk_half;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(0.37 * period);
        forever #(pclk_half) pclk = ~pclk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Failures and end of run
  // ---------------------------------------------------------------------------
  int    errors     = 0;
  bit    checks_on  = 1'b0;
  string test_name  = "workload";
  int    seed       = 1;

  int    first_fail_cyc = -1;
  bit    trace          = 1'b0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, msg);
  endfunction

  task automatic finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
    end else begin
      $display("test %s finished at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Expected data
  // ---------------------------------------------------------------------------
  localparam int REPORTS = 9;
  localparam int SV_SETS = 5;

  string case_dir [2] = '{"workload", "second"};

  int rk_case [REPORTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1};
  int rk_nb   [REPORTS] = '{4, 5, 6, 8, 8, 8, 8, 8, 5};
  int rk_sw   [REPORTS] = '{4, 4, 4, 4, 1, 6, 4, 4, 4};
  int rk_th   [REPORTS] = '{0, 0, 0, 0, 0, 0, THRESHOLD_CASE, 0, 0};

  int sk_case [SV_SETS] = '{0, 0, 0, 0, 1};
  int sk_sw   [SV_SETS] = '{4, 1, 6, 4, 4};
  int sk_th   [SV_SETS] = '{0, 0, 0, THRESHOLD_CASE, 0};

  logic [127:0] h_mem   [2][H_BEATS];
  logic [63:0]  rpt_mem [REPORTS][H_BEATS];
  int           rpt_len [REPORTS];
  logic [63:0]  sv_mem  [SV_SETS][TONES];

  logic [127:0] load128 [H_BEATS];
  logic [63:0]  load64  [H_BEATS];

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string name;
    for (int c = 0; c < 2; c++) begin
      name = $sformatf("tests/cases/%s/h.hex", case_dir[c]);
      if (!file_exists(name)) fail($sformatf("missing stimulus %s", name));
      else begin
        $readmemh(name, load128);
        for (int n = 0; n < H_BEATS; n++) h_mem[c][n] = load128[n];
      end
    end
    for (int r = 0; r < REPORTS; r++) begin
      rpt_len[r] = TONES * 32 * rk_nb[r] / 64;
      name = $sformatf("tests/cases/%s/rpt_nb%0d_sw%0d_th%0d.hex",
                       case_dir[rk_case[r]], rk_nb[r], rk_sw[r], rk_th[r]);
      if (!file_exists(name)) fail($sformatf("missing expected report %s", name));
      else begin
        $readmemh(name, load64, 0, rpt_len[r] - 1);
        for (int k = 0; k < rpt_len[r]; k++) rpt_mem[r][k] = load64[k];
      end
    end
    for (int s = 0; s < SV_SETS; s++) begin
      name = $sformatf("tests/cases/%s/sv_sw%0d_th%0d.hex", case_dir[sk_case[s]], sk_sw[s], sk_th[s]);
      if (!file_exists(name)) fail($sformatf("missing expected singular values %s", name));
      else begin
        $readmemh(name, load64, 0, TONES - 1);
        for (int t = 0; t < TONES; t++) sv_mem[s][t] = load64[t];
      end
    end
  endtask

  function automatic int nb_of_sel(logic [1:0] sel);
    case (sel)
      2'd0:    return 4;
      2'd1:    return 5;
      2'd2:    return 6;
      default: return 8;
    endcase
  endfunction

  function automatic int sweeps_of_field(logic [2:0] field);
    if (field == 3'd0) return 1;
    if (field == 3'd7) return 6;
    return int'(field);
  endfunction

  function automatic int find_report(int case_index, int nb, int sweeps, int thr);
    for (int r = 0; r < REPORTS; r++)
      if (rk_case[r] == case_index && rk_nb[r] == nb && rk_sw[r] == sweeps && rk_th[r] == thr) return r;
    return -1;
  endfunction

  function automatic int find_sv(int case_index, int sweeps, int thr);
    for (int s = 0; s < SV_SETS; s++)
      if (sk_case[s] == case_index && sk_sw[s] == sweeps && sk_th[s] == thr) return s;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset history
  // ---------------------------------------------------------------------------
  realtime rst_fall_t  = 0.0;
  realtime rst_rise_t  = -1.0e9;
  realtime prst_fall_t = 0.0;
  realtime prst_rise_t = -1.0e9;

  always @(negedge rst_n)   rst_fall_t  = $realtime;
  always @(posedge rst_n)   rst_rise_t  = $realtime;
  always @(negedge presetn) prst_fall_t = $realtime;
  always @(posedge presetn) prst_rise_t = $realtime;

  // ---------------------------------------------------------------------------
  // Ready outputs change only on their own clock edge
  // ---------------------------------------------------------------------------
  realtime clk_edge_t  = 0.0;
  realtime pclk_edge_t = 0.0;

  always @(posedge clk)  clk_edge_t  = $realtime;
  always @(posedge pclk) pclk_edge_t = $realtime;

  always @(h_ready)
    if (checks_on && $realtime != clk_edge_t)
      fail($sformatf("h_ready changed to %0b between clk edges", h_ready));

  always @(apb_pready)
    if (checks_on && $realtime != pclk_edge_t)
      fail($sformatf("apb_pready changed to %0b between pclk edges", apb_pready));

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------
  logic [288:0] pt_delay1 = '0;
  logic [288:0] pt_delay2 = '0;
  int           pt_edges  = 0;

  function automatic logic [288:0] random289();
    logic [319:0] bits;
    for (int w = 0; w < 10; w++) bits[32*w +: 32] = $urandom;
    return bits[288:0];
  endfunction

  always @(posedge clk) begin
    if (pt_edges >= 2 && pt_out !== pt_delay2)
      fail($sformatf("pt_out differs from pt_in two cycles earlier (bits %0d set in the difference)",
                     $countones(pt_out ^ pt_delay2)));
    pt_delay2 <= pt_delay1;
    pt_delay1 <= pt_in;
    pt_in     <= random289();
    if (pt_edges < 2) pt_edges <= pt_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------
  logic [31:0] reg_ctrl        = CTRL_RESET;
  logic [31:0] reg_thr         = '0;
  logic [31:0] reg_ien         = '0;
  logic [2:0]  reg_ist         = '0;
  logic [2:0]  ist_unknown     = '0;
  realtime     ist_pend_end [3] = '{0.0, 0.0, 0.0};
  int          ev_seen      [3] = '{0, 0, 0};
  int          irq_skip        = 0;
  int          prst_low_edges  = 0;
  int          prst_high_edges = 0;
  realtime     cfg_event_t     = 0.0;
  realtime     cfg_synced_t    = -1.0;

  // ---------------------------------------------------------------------------
  // Core-side model and checks (clk)
  // ---------------------------------------------------------------------------
  typedef enum int {C_RESET, C_DROP, C_IDLE, C_SOUND, C_REPORT, C_OWNED} core_state_t;

  core_state_t core_state = C_RESET;

  int unsigned cyc             = 0;
  int          rst_low_edges   = 0;
  int          rst_high_edges  = 0;
  bit          rst_seen        = 1'b0;

  // sounding
  int          snd_beats       = 0;
  int          snd_case        = 0;
  int          snd_nb          = 8;
  int          snd_sweeps      = 4;
  int          snd_thr         = 0;
  int          snd_rpt         = -1;
  int          snd_sv          = -1;
  int          snd_started     = 0;
  int          snd_order       = ORDER_ROTATED;
  int          snd_rotation    = 0;
  bit          snd_gapless     = 1'b0;
  int          tile_refs [string];
  logic [63:0] exp_beats [H_BEATS];
  int          exp_len         = 0;
  int unsigned t_first         = 0;

  // report
  int          rpt_k           = 0;
  int unsigned t455            = 0;
  int unsigned t_done          = 0;
  int          reports_done    = 0;
  int          report_cycles   = 0;
  bit          hold_prev       = 1'b0;
  logic [63:0] hold_data       = '0;
  logic        hold_last       = 1'b0;

  // counters as the block should show them
  int          exp_soundings       = 0;
  int          exp_soundings_prev  = 0;
  int          exp_rcycles         = 0;
  int          exp_rcycles_prev    = 0;
  realtime     counter_change_t    = 0.0;
  bit          tile_zero_known     = 1'b1;
  bit          tile_value_known    = 1'b0;
  logic [31:0] tile_value          = '0;

  // singular-value store: set index per tone, or -1 while unknown
  int          sv_src  [TONES];
  int          sv_tone [TONES];
  int          sv_marked = 0;

  // events towards the pclk side
  int          ev_count [3] = '{0, 0, 0};
  realtime     ev_time  [3] = '{0.0, 0.0, 0.0};
  int          h_errors     = 0;

  // commands from the pclk side
  int          cmd_resync_count  = 0;
  int          cmd_release_count = 0;
  int          resync_seen       = 0;
  int          release_seen      = 0;

  // status as the block should show it
  logic [4:0]  st_model    = 5'b10000;
  realtime     st_change_t = 0.0;

  // H source
  typedef struct {
    int case_index;
    int beats;
    int last_at;
    int gaps;
    int pause_at;
    int order;
    int rotation;
  } h_job_t;

  h_job_t h_jobs [$];
  h_job_t src_job;
  bit     src_active       = 1'b0;
  int     src_index        = 0;
  int     src_wait         = 0;
  bit     src_release      = 1'b0;
  bit     src_paused       = 1'b0;
  int     src_jobs_done    = 0;
  int     h_stall          = 0;

  // report sink
  int     rr_mode          = RR_HIGH;
  int     rr_percent       = 70;
  int     rr_stall         = 0;
  int     rr_stall_max     = 0;
  int     rr_last_at       = 0;

  function automatic void h_error_event();
    ev_count[EV_H_ERROR]++;
    ev_time[EV_H_ERROR] = $realtime;
    h_errors++;
  endfunction

  // tone of the case at position p. A rotated sounding carries tone
  // (p + rotation) mod 114. The special order carries only the special tones,
  // placed so that at uniform tone time each tile (p mod TILES) meets a different
  // one in each of its waves.
  function automatic int tone_at(int order, int rotation, int p);
    if (order == ORDER_SPECIAL) return SPECIAL[(p % TILES + p / TILES + rotation) % 8];
    return (p + rotation) % TONES;
  endfunction

  function automatic int source_beat(h_job_t job, int beat);
    return 4 * tone_at(job.order, job.rotation, beat / 4) + beat % 4;
  endfunction

  // every tone is computed on its own, so the report of a reordered sounding
  // is the model's report with each tone's 32 x Nb bits moved
  function automatic void build_expected(int report, int order, int rotation);
    int bits;
    int from;
    int to;
    bits = 32 * rk_nb[report];
    exp_len = rpt_len[report];
    for (int p = 0; p < TONES; p++) begin
      from = tone_at(order, rotation, p) * bits;
      to   = p * bits;
      for (int i = 0; i < bits; i++)
        exp_beats[(to + i) / 64][(to + i) % 64] = rpt_mem[report][(from + i) / 64][(from + i) % 64];
    end
  endfunction

  function automatic void start_sounding();
    snd_beats   = 0;
    snd_started++;
    t_first     = cyc;
    snd_nb      = nb_of_sel(reg_ctrl[1:0]);
    snd_sweeps  = sweeps_of_field(reg_ctrl[6:4]);
    snd_thr     = int'(reg_thr[15:0]);
    snd_case    = src_job.case_index;
    snd_order    = src_job.order;
    snd_rotation = src_job.rotation;
    if (src_index == 0) begin
      snd_rpt = find_report(snd_case, snd_nb, snd_sweeps, snd_thr);
      snd_sv  = find_sv(snd_case, snd_sweeps, snd_thr);
      if (snd_rpt >= 0) build_expected(snd_rpt, snd_order, snd_rotation);
    end else begin
      snd_rpt = -1;
      snd_sv  = -1;
    end
    for (int t = 0; t < TONES; t++) sv_src[t] = -1;
    sv_marked        = 0;
    tile_zero_known  = 1'b0;
    tile_value_known = 1'b0;
    core_state       = C_SOUND;
  endfunction

  function automatic void sounding_beat(logic last);
    int n;
    n = snd_beats;
    snd_beats++;
    if (n == H_BEATS - 1) begin
      if (last) begin
        if (snd_rpt < 0)
          fail($sformatf("no expected report for case %s Nb %0d sweeps %0d threshold %0d",
                         case_dir[snd_case], snd_nb, snd_sweeps, snd_thr));
        core_state = C_REPORT;
        t455       = cyc;
        rpt_k      = 0;
        snd_gapless = (t455 - t_first == H_BEATS - 1);
      end else begin
        h_error_event();
        core_state = C_DROP;
      end
    end else if (last) begin
      h_error_event();
      core_state = C_IDLE;
    end
  endfunction

  function automatic void mark_sv(int upto);
    while (sv_marked <= upto && sv_marked < TONES) begin
      sv_src[sv_marked]  = snd_sv;
      sv_tone[sv_marked] = tone_at(snd_order, snd_rotation, sv_marked);
      sv_marked++;
    end
  endfunction

  function automatic void report_done();
    t_done        = cyc;
    report_cycles = int'(cyc - t455);
    reports_done++;
    exp_soundings_prev = exp_soundings;
    exp_rcycles_prev   = exp_rcycles;
    exp_soundings      = (exp_soundings + 1) & 16'hFFFF;
    exp_rcycles        = report_cycles & 16'hFFFF;
    counter_change_t   = $realtime;
    ev_count[EV_REPORT_DONE]++;
    ev_time[EV_REPORT_DONE] = $realtime;
    if (report_cycles > BUDGET) begin
      ev_count[EV_OVERRUN]++;
      ev_time[EV_OVERRUN] = $realtime;
    end
    mark_sv(TONES - 1);
    core_state = C_OWNED;
  endfunction

  // the beat on offer is checked in every valid cycle, accepted or not
  function automatic void check_report_beat(bit taken);
    int          k;
    bit          last_due;
    logic [63:0] expected;
    if (snd_rpt < 0) begin
      if (taken) report_done();
      return;
    end
    k        = rpt_k;
    last_due = (k == exp_len - 1);
    expected = exp_beats[k];
    if (rpt_data !== expected && !(hold_prev && rpt_data === hold_data))
      fail($sformatf("report beat %0d (position %0d, tone %0d, Nb %0d): expected %016h, seen %016h",
                     k, (64 * k) / (32 * rk_nb[snd_rpt]),
                     tone_at(snd_order, snd_rotation, (64 * k) / (32 * rk_nb[snd_rpt])), rk_nb[snd_rpt],
                     expected, rpt_data));
    if (rpt_last !== last_due && !(hold_prev && rpt_last === hold_last))
      fail($sformatf("report beat %0d of %0d: rpt_last %0b", k, exp_len, rpt_last));
    if (!taken) return;
    rpt_k++;
    mark_sv((64 * rpt_k) / (32 * rk_nb[snd_rpt]) - 2);
    if (last_due || rpt_last) report_done();
  endfunction

  function automatic int next_gap(int mode);
    int r;
    case (mode)
      GAP_SIXTH: return 5;
      GAP_RANDOM: begin
        r = $urandom_range(0, 99);
        if (r < 55) return 0;
        if (r < 85) return $urandom_range(1, 4);
        if (r < 98) return $urandom_range(5, 40);
        return $urandom_range(100, 300);
      end
      default: return 0;
    endcase
  endfunction

  always @(posedge clk) begin : core_side
    bit         accepted;
    logic [4:0] st_now;
    cyc++;

    // a failing run stops soon, so that hung or broken designs cost little
    if (errors != 0 && first_fail_cyc < 0) first_fail_cyc = int'(cyc);
    if (first_fail_cyc >= 0 && int'(cyc) - first_fail_cyc > 2000) finish_run();
    accepted = h_valid && h_ready;

    // resets
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else if (rst_low_edges != 0) begin
      rst_low_edges  = 0;
      rst_high_edges = 1;
      rst_seen       = 1'b1;
    end else if (rst_high_edges < 1000000) begin
      rst_high_edges++;
    end

    // h_ready
    if (checks_on && h_ready) begin
      if (rst_low_edges >= RESET_EDGES + 1)
        fail("h_ready high while rst_n is asserted");
      else if (rst_n && rst_seen && rst_high_edges <= 3)
        fail($sformatf("h_ready high %0d cycle(s) after rst_n release", rst_high_edges));
      // presetn can fall on this very edge, before its time is recorded
      else if (!presetn && prst_fall_t > prst_rise_t &&
               $realtime - prst_fall_t >= (RESET_EDGES + 1) * pclk_period + 6.0 * period)
        fail("h_ready high while presetn is asserted");
      else if (presetn && $realtime - prst_rise_t < 3.0 * period)
        fail("h_ready high right after presetn release");
      else if (rst_low_edges == 0 && core_state == C_REPORT)
        fail("h_ready high while the report is pending");
      else if (rst_low_edges == 0 && core_state == C_OWNED)
        fail("h_ready high while firmware owns the singular values");
    end
    if (h_valid && !h_ready && rst_n && presetn && (core_state == C_IDLE || core_state == C_SOUND || core_state == C_DROP)) begin
      h_stall++;
      if (h_stall == 400) fail($sformatf("h_ready held low for 400 cycles with beat %0d offered", src_index));
    end else begin
      h_stall = 0;
    end

    // report output
    if (checks_on) begin
      if (rpt_last && !rpt_valid)
        fail("rpt_last high without rpt_valid");
      if (hold_prev && rst_n && rst_low_edges == 0 &&
          (!rpt_valid || rpt_data !== hold_data || rpt_last !== hold_last))
        fail($sformatf("report beat %0d changed while stalled (valid %0b data %016h last %0b)",
                       rpt_k, rpt_valid, rpt_data, rpt_last));
      if (rpt_valid) begin
        if (core_state == C_REPORT && rst_low_edges == 0) begin
          check_report_beat(rpt_ready);
        end else if (rst_low_edges == 0 || rst_low_edges > RESET_EDGES + 1) begin
          fail($sformatf("rpt_valid high with no report due (state %s)", core_state.name()));
        end
      end
    end
    hold_prev = rpt_valid && !rpt_ready;
    hold_data = rpt_data;
    hold_last = rpt_last;

    // commands
    if (cmd_resync_count != resync_seen) begin
      resync_seen = cmd_resync_count;
      if (core_state == C_DROP) core_state = C_IDLE;
    end
    if (cmd_release_count != release_seen) begin
      release_seen = cmd_release_count;
      if (core_state == C_OWNED) core_state = C_IDLE;
    end

    // H beats and reset state
    if (accepted && trace)
      $display("%0.1f ns: beat %0d of job %0d, h_last %0b, state %s, sounding beat %0d",
               $realtime, src_index, src_jobs_done, h_last, core_state.name(), snd_beats);
    if (rst_low_edges != 0) begin
      if (core_state != C_RESET) begin
        exp_soundings_prev = exp_soundings;
        exp_rcycles_prev   = exp_rcycles;
        counter_change_t   = $realtime;
      end
      core_state       = C_RESET;
      exp_soundings    = 0;
      exp_rcycles      = 0;
      tile_zero_known  = 1'b1;
      tile_value_known = 1'b0;
    end else begin
      if (rst_high_edges == 1 && core_state == C_RESET) begin
        core_state      = C_DROP;
        tile_zero_known = 1'b1;
      end
      if (accepted && checks_on) begin
        case (core_state)
          C_DROP:  if (h_last) core_state = C_IDLE;
          C_IDLE:  begin start_sounding(); sounding_beat(h_last); end
          C_SOUND: sounding_beat(h_last);
          default: fail($sformatf("beat accepted in state %s", core_state.name()));
        endcase
      end
    end

    // status
    st_now = 5'b0;
    st_now[ST_CORE_RESET] = (core_state == C_RESET);
    st_now[ST_DROP]       = (core_state == C_DROP);
    st_now[ST_BUSY]       = (core_state == C_SOUND || core_state == C_REPORT);
    st_now[ST_SV_OWNED]   = (core_state == C_OWNED);
    if (st_now != st_model) begin
      st_model    = st_now;
      st_change_t = $realtime;
    end

    // H source
    if (accepted) begin
      src_index++;
      if (src_index == src_job.beats) begin
        src_active = 1'b0;
        src_jobs_done++;
      end
      src_wait = next_gap(src_job.gaps);
    end
    if (!(h_valid && !accepted)) begin
      if (!src_active && h_jobs.size() != 0) begin
        src_job     = h_jobs.pop_front();
        src_active  = 1'b1;
        src_index   = 0;
        src_wait    = 0;
        src_release = 1'b0;
      end
      src_paused = src_active && src_index == src_job.pause_at && !src_release;
      if (src_active && src_wait == 0 && !src_paused) begin
        h_valid <= 1'b1;
        h_data  <= h_mem[src_job.case_index][source_beat(src_job, src_index % H_BEATS)];
        h_last  <= (src_index == src_job.last_at);
      end else begin
        h_valid <= 1'b0;
        h_data  <= {$urandom, $urandom, $urandom, $urandom};
        h_last  <= 1'($urandom);
        if (src_wait > 0) src_wait--;
      end
    end

    // report ready
    case (rr_mode)
      RR_HIGH: rpt_ready <= 1'b1;
      RR_LOW:  rpt_ready <= 1'b0;
      RR_LAST_AT: rpt_ready <= !(core_state == C_REPORT && snd_rpt >= 0 && rpt_k == exp_len - 1 &&
                                 int'(cyc + 1 - t455) < rr_last_at);
      default: begin
        if (rr_stall > 0) begin
          rr_stall--;
          rpt_ready <= 1'b0;
        end else if (rr_stall_max > 0 && $urandom_range(0, 999) < 2) begin
          rr_stall  = $urandom_range(rr_stall_max / 4, rr_stall_max);
          rpt_ready <= 1'b0;
        end else begin
          rpt_ready <= ($urandom_range(0, 99) < rr_percent);
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // APB master, register model and checks (pclk)
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_req_t;

  typedef enum int {M_IDLE, M_SETUP, M_ACCESS} master_state_t;

  apb_req_t      apb_q [$];
  apb_req_t      m_req;
  master_state_t m_state       = M_IDLE;
  int            m_waits       = 0;
  realtime       m_setup_t     = 0.0;
  int            m_setup_prst  = 0;
  int            apb_issued    = 0;
  int            apb_done      = 0;
  bit            apb_gaps      = 1'b0;
  int            apb_gap_left  = 0;

  logic [31:0]   res_data  [256];
  bit            res_err   [256];
  bit            res_abort [256];
  int            res_waits [256];


  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic bit is_pclk_reg(logic [11:0] a);
    return a <= A_IRQ_ENABLE;
  endfunction

  function automatic bit is_core_reg(logic [11:0] a);
    return a == A_SOUNDINGS || a == A_REPORT_CYCLES || a == A_TILE_CYCLES;
  endfunction

  function automatic bit is_sv(logic [11:0] a);
    return a >= A_SV && a < A_SV_END;
  endfunction

  function automatic bit error_due(bit write, logic [11:0] a);
    if (!(is_pclk_reg(a) || is_core_reg(a) || is_sv(a))) return 1'b1;
    if (write && (a == A_STATUS || is_core_reg(a) || is_sv(a))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime latest(realtime a, realtime b);
    return (a > b) ? a : b;
  endfunction

  // a core-domain read must fail when rst_n was low from well before it to
  // its end, and must succeed when rst_n stayed high from well before it
  function automatic int core_read_rule(realtime t_setup);
    if (!rst_n && rst_fall_t <= t_setup - 4.0 * pclk_period) return 1;
    if (rst_n && rst_fall_t < rst_rise_t && rst_rise_t <= t_setup - 12.0 * pclk_period &&
        rst_fall_t < t_setup - 12.0 * pclk_period) return 0;
    return -1;
  endfunction

  // the drain never waits for the report, so the same gapless sounding gives
  // the same tile occupancy whatever the report backpressure or Nb
  function automatic void check_tile_cycles(logic [31:0] data);
    string key;
    key = $sformatf("%s order %0d rotation %0d sweeps %0d threshold %0d", case_dir[snd_case], snd_order,
                    snd_rotation, snd_sweeps, snd_thr);
    if (trace) $display("TILE_CYCLES %0d for %s", data, key);
    if (!tile_refs.exists(key)) tile_refs[key] = int'(data);
    else if (int'(data) != tile_refs[key])
      fail($sformatf("TILE_CYCLES %0d for %s, %0d for the same sounding earlier", data, key, tile_refs[key]));
  endfunction

  function automatic void check_core_read(logic [11:0] a, logic [31:0] data);
    int          tone;
    logic [63:0] word;
    bit          recent;
    recent = counter_change_t > m_setup_t - 4.0 * pclk_period;
    if (a == A_SOUNDINGS) begin
      if (data !== 32'(exp_soundings) && !(recent && data === 32'(exp_soundings_prev)))
        fail($sformatf("SOUNDINGS read %0d, expected %0d", data, exp_soundings));
    end else if (a == A_REPORT_CYCLES) begin
      if (data !== 32'(exp_rcycles) && !(recent && data === 32'(exp_rcycles_prev)))
        fail($sformatf("REPORT_CYCLES read %0d, expected %0d", data, exp_rcycles));
    end else if (a == A_TILE_CYCLES) begin
      if (data[31:24] !== 8'h00)
        fail($sformatf("TILE_CYCLES read %08h, bits 31:24 set", data));
      if (tile_zero_known && !recent && core_state != C_SOUND && data !== 32'h0)
        fail($sformatf("TILE_CYCLES read %0d before any sounding since rst_n, expected 0", data));
      if (core_state == C_OWNED && !recent) begin
        if (tile_value_known && data !== tile_value)
          fail($sformatf("TILE_CYCLES read %0d, earlier %0d with no sounding between", data, tile_value));
        if (!tile_value_known && snd_gapless) check_tile_cycles(data);
        tile_value       = data;
        tile_value_known = 1'b1;
      end
    end else begin
      tone = (int'(a) - int'(A_SV)) / 8;
      if (sv_src[tone] >= 0) begin
        word = sv_mem[sv_src[tone]][sv_tone[tone]];
        if (data !== (a[2] ? word[63:32] : word[31:0]))
          fail($sformatf("singular values of tone %0d word %0d: expected %08h, seen %08h",
                         tone, a[2], a[2] ? word[63:32] : word[31:0], data));
      end
    end
  endfunction

  function automatic realtime cfg_changed_t();
    return latest(latest(cfg_event_t, rst_fall_t), latest(rst_rise_t, prst_rise_t));
  endfunction

  function automatic void check_status(logic [31:0] data);
    logic [4:0] expected;
    logic [4:0] mask;
    realtime    quiet;
    quiet = latest(latest(st_change_t, rst_fall_t), latest(rst_rise_t, prst_rise_t));
    if (data[31:5] !== '0) fail($sformatf("STATUS read %08h, undefined bits set", data));
    if (quiet > m_setup_t - 6.0 * pclk_period) return;
    if (!rst_n) begin
      expected = 5'b10000;
      mask     = 5'b11100;
    end else begin
      expected = st_model;
      mask     = 5'b11110;
      expected[ST_CORE_RESET] = 1'b0;
    end
    if (cfg_synced_t > cfg_changed_t() && rst_n) begin
      expected[ST_CFG_SYNCED] = 1'b1;
      mask[ST_CFG_SYNCED]     = 1'b1;
    end
    if ((data[4:0] & mask) !== (expected & mask))
      fail($sformatf("STATUS read %02h, expected %02h under mask %02h (state %s)",
                     data[4:0], expected, mask, core_state.name()));
    if (data[ST_CFG_SYNCED] && rst_n && m_setup_t >= cfg_changed_t() + 4.0 * pclk_period)
      cfg_synced_t = $realtime;
  endfunction

  function automatic void check_irq_status(logic [31:0] data);
    if (data[31:3] !== '0) fail($sformatf("IRQ_STATUS read %08h, undefined bits set", data));
    for (int i = 0; i < 3; i++) begin
      if ($realtime < ist_pend_end[i]) continue;
      if (ist_unknown[i]) begin
        reg_ist[i]     = data[i];
        ist_unknown[i] = 1'b0;
      end else if (data[i] !== reg_ist[i]) begin
        fail($sformatf("IRQ_STATUS bit %0d read %0b, expected %0b", i, data[i], reg_ist[i]));
      end
    end
  endfunction

  function automatic void complete_transfer(bit in_reset);
    int          id;
    bit          err_due;
    int          rule;
    logic [11:0] a;
    id = apb_done % 256;
    res_data[id]  = apb_prdata;
    res_err[id]   = apb_pslverr;
    res_abort[id] = 1'b0;
    res_waits[id] = m_waits;
    apb_done++;
    if (!checks_on || in_reset) return;
    a       = {m_req.addr[11:2], 2'b00};
    err_due = error_due(m_req.write, a);

    // error response
    if (!m_req.write && (is_core_reg(a) || is_sv(a))) begin
      rule = core_read_rule(m_setup_t);
      if (rule == 1 && !apb_pslverr)
        fail($sformatf("read of %03h succeeded while the core was in reset", a));
      if (rule == 0 && apb_pslverr)
        fail($sformatf("read of %03h ended with pslverr, core not in reset", a));
      if (!apb_pslverr && m_waits == 0)
        fail($sformatf("core-domain read of %03h ended without a wait state", a));
      if (!apb_pslverr && rst_fall_t > m_setup_t && $realtime - rst_fall_t > 5.0 * pclk_period)
        fail($sformatf("read of %03h returned data %0.1f ns after rst_n fell during it", a, $realtime - rst_fall_t));
    end else if (apb_pslverr !== err_due) begin
      fail($sformatf("%s %03h: pslverr %0b, expected %0b", access_name(m_req.write), m_req.addr,
                     apb_pslverr, err_due));
    end
    if (apb_pslverr) begin
      if (!m_req.write && apb_prdata !== 32'h0)
        fail($sformatf("read of %03h with pslverr returned %08h, expected 0", a, apb_prdata));
      return;
    end

    // write effect
    if (m_req.write) begin
      case (a)
        A_CTRL: begin
          reg_ctrl    = m_req.wdata & 32'h73;
          cfg_event_t = $realtime;
        end
        A_THRESHOLD: begin
          reg_thr     = m_req.wdata & 32'hFFFF;
          cfg_event_t = $realtime;
        end
        A_IRQ_STATUS: begin
          for (int i = 0; i < 3; i++)
            if (m_req.wdata[i]) begin
              if ($realtime < ist_pend_end[i]) ist_unknown[i] = 1'b1;
              else begin
                reg_ist[i]     = 1'b0;
                ist_unknown[i] = 1'b0;
              end
            end
          irq_skip = 1;
        end
        A_IRQ_ENABLE: begin
          reg_ien  = m_req.wdata & 32'h7;
          irq_skip = 1;
        end
        default: ;
      endcase
      return;
    end

    // read data
    case (a)
      A_CTRL:       if (apb_prdata !== reg_ctrl) fail($sformatf("CTRL read %08h, expected %08h", apb_prdata, reg_ctrl));
      A_THRESHOLD:  if (apb_prdata !== reg_thr)  fail($sformatf("THRESHOLD read %08h, expected %08h", apb_prdata, reg_thr));
      A_CMD:        if (apb_prdata !== 32'h0)    fail($sformatf("CMD read %08h, expected 0", apb_prdata));
      A_IRQ_ENABLE: if (apb_prdata !== reg_ien)  fail($sformatf("IRQ_ENABLE read %08h, expected %08h", apb_prdata, reg_ien));
      A_IRQ_STATUS: check_irq_status(apb_prdata);
      A_STATUS:     check_status(apb_prdata);
      default:      check_core_read(a, apb_prdata);
    endcase
  endfunction

  function automatic void abort_transfer();
    int id;
    id = apb_done % 256;
    res_data[id]  = '0;
    res_err[id]   = 1'b0;
    res_abort[id] = 1'b1;
    res_waits[id] = m_waits;
    apb_done++;
  endfunction

  always @(posedge pclk) begin : apb_side
    bit         completed;
    bit         irq_due;
    bit         irq_known;
    logic [11:0] a;

    // presetn
    if (!presetn) begin
      prst_low_edges++;
      prst_high_edges = 0;
    end else if (prst_low_edges != 0) begin
      prst_low_edges  = 0;
      prst_high_edges = 1;
    end else if (prst_high_edges < 1000000) begin
      prst_high_edges++;
    end

    // irq
    irq_due   = |(reg_ist & reg_ien[2:0]);
    irq_known = ((ist_unknown & reg_ien[2:0]) == 3'b0);
    for (int i = 0; i < 3; i++)
      if (reg_ien[i] && $realtime < ist_pend_end[i]) irq_known = 1'b0;
    if (prst_low_edges >= 1 && prst_low_edges <= RESET_EDGES + 1) irq_known = 1'b0;
    if (irq_skip != 0) begin
      irq_known = 1'b0;
      irq_skip--;
    end
    if (checks_on && irq_known && irq !== irq_due)
      fail($sformatf("irq %0b, expected %0b (IRQ_STATUS %03b, IRQ_ENABLE %03b)", irq, irq_due, reg_ist, reg_ien[2:0]));

    // transfer in progress
    completed = 1'b0;
    if (m_state == M_ACCESS) begin
      a = {m_req.addr[11:2], 2'b00};
      if (apb_pready) begin
        complete_transfer(!presetn);
        completed = 1'b1;
      end else begin
        if (checks_on && presetn && m_waits == 0 && is_pclk_reg(a) && m_setup_prst > RESET_EDGES + 2)
          fail($sformatf("%s of %03h took a wait state", access_name(m_req.write), a));
        m_waits++;
        if (m_waits == 64) begin
          fail($sformatf("%s of %03h: no apb_pready after 64 cycles", access_name(m_req.write), a));
          abort_transfer();
          completed = 1'b1;
        end
      end
    end

    // master
    if (!presetn) begin
      if (m_state != M_IDLE && !completed) abort_transfer();
      m_state     = M_IDLE;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      if (prst_low_edges == 1) begin
        reg_ctrl    = CTRL_RESET;
        reg_thr     = '0;
        reg_ien     = '0;
        for (int i = 0; i < 3; i++) begin
          ist_unknown[i] = ($realtime < ist_pend_end[i] + 4.0 * pclk_period);
          reg_ist[i]     = 1'b0;
        end
        cfg_event_t = $realtime;
      end
    end else begin
      if (m_state == M_SETUP) begin
        m_state     = M_ACCESS;
        m_waits     = 0;
        apb_penable <= 1'b1;

        // a zero-wait slave may commit a write at the start of the access
        // phase, so commands reach the model and irq may move from here on
        a = {m_req.addr[11:2], 2'b00};
        if (checks_on && m_req.write && a == A_CMD) begin
          if (m_req.wdata[0]) cmd_resync_count++;
          if (m_req.wdata[1]) cmd_release_count++;
        end
        if (m_req.write && (a == A_IRQ_STATUS || a == A_IRQ_ENABLE)) irq_skip = 2;
      end else if (m_state == M_IDLE || completed) begin
        if (apb_gap_left > 0) apb_gap_left--;
        if (apb_q.size() != 0 && apb_gap_left == 0) begin
          m_req        = apb_q.pop_front();
          m_state      = M_SETUP;
          m_setup_t    = $realtime;
          m_setup_prst = prst_high_edges;
          apb_psel    <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite  <= m_req.write;
          apb_paddr   <= m_req.addr;
          apb_pwdata  <= m_req.write ? m_req.wdata : $urandom;
          if (apb_gaps) apb_gap_left = $urandom_range(0, 3);
        end else begin
          m_state      = M_IDLE;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite  <= 1'($urandom);
          apb_paddr   <= 12'($urandom);
          apb_pwdata  <= $urandom;
        end
      end
    end

    // events from the core side
    for (int i = 0; i < 3; i++)
      if (ev_count[i] != ev_seen[i]) begin
        ev_seen[i]      = ev_count[i];
        ist_pend_end[i] = ev_time[i] + 8.0 * pclk_period;
        if (!presetn || prst_high_edges < 3 || ev_time[i] < prst_rise_t + pclk_period) ist_unknown[i] = 1'b1;
        else reg_ist[i] = 1'b1;
      end
  end

  // ---------------------------------------------------------------------------
  // Firmware tasks
  // ---------------------------------------------------------------------------
  task automatic clk_wait(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pclk_wait(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    apb_req_t req;
    int       id;
    req.write = write;
    req.addr  = addr;
    req.wdata = wdata;
    id = apb_issued++;
    apb_q.push_back(req);
    while (apb_done <= id) @(negedge pclk);
    rdata   = res_data[id % 256];
    err     = res_err[id % 256];
    aborted = res_abort[id % 256];
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    apb_access(1'b1, addr, wdata, rdata, err, aborted);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    bit err;
    bit aborted;
    apb_access(1'b0, addr, '0, rdata, err, aborted);
  endtask

  task automatic apb_read_err(logic [11:0] addr, output logic [31:0] rdata, output bit err);
    bit aborted;
    apb_access(1'b0, addr, '0, rdata, err, aborted);
  endtask

  task automatic apb_touch(logic [11:0] addr);
    logic [31:0] rdata;
    apb_read(addr, rdata);
  endtask

  task automatic give_up(string msg);
    fail(msg);
    finish_run();
  endtask

  task automatic wait_cfg_synced();
    logic [31:0] status;
    pclk_wait(4);
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(A_STATUS, status);
      if (status[ST_CFG_SYNCED] && cfg_synced_t > cfg_changed_t()) return;
      pclk_wait(2);
    end
    give_up("STATUS.CFG_SYNCED did not return to 1");
  endtask

  task automatic wait_status(int bit_index, bit value);
    logic [31:0] status;
    pclk_wait(2);
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(A_STATUS, status);
      if (status[bit_index] == value) return;
      pclk_wait(2);
    end
    give_up($sformatf("STATUS bit %0d did not become %0b", bit_index, value));
  endtask

  task automatic set_config(int nb, int sweeps, int thr);
    logic [1:0] sel;
    sel = (nb == 4) ? 2'd0 : (nb == 5) ? 2'd1 : (nb == 6) ? 2'd2 : 2'd3;
    apb_write(A_CTRL, {25'd0, 3'(sweeps), 2'd0, sel});
    apb_write(A_THRESHOLD, 32'(thr));
    wait_cfg_synced();
  endtask

  task automatic resync();
    apb_write(A_CMD, 32'h1);
    wait_status(ST_DROP, 1'b0);
    pclk_wait(6);
  endtask

  task automatic release_sv();
    apb_write(A_CMD, 32'h2);
  endtask

  function automatic h_job_t make_job(int case_index, int gaps, int beats, int last_at, int pause_at,
                                      int rotation = 0, int order = ORDER_ROTATED);
    h_job_t job;
    job.case_index = case_index;
    job.gaps       = gaps;
    job.beats      = beats;
    job.last_at    = last_at;
    job.pause_at   = pause_at;
    job.order      = order;
    job.rotation   = rotation % TONES;
    return job;
  endfunction

  task automatic send(int case_index, int gaps, int rotation = 0, int order = ORDER_ROTATED);
    h_jobs.push_back(make_job(case_index, gaps, H_BEATS, H_BEATS - 1, -1, rotation, order));
  endtask

  task automatic wait_jobs_done(int count, int limit_cycles);
    int start;
    start = cyc;
    while (src_jobs_done < count) begin
      @(negedge clk);
      if (int'(cyc) - start > limit_cycles) give_up($sformatf("H source stuck at beat %0d", src_index));
    end
  endtask

  task automatic wait_report(int count, int limit_cycles);
    int start;
    start = cyc;
    while (reports_done < count) begin
      clk_wait(8);
      if (int'(cyc) - start > limit_cycles)
        give_up($sformatf("report %0d not complete after %0d cycles (beat %0d, state %s)",
                          count, limit_cycles, rpt_k, core_state.name()));
    end
  endtask

  task automatic wait_state(core_state_t state, int limit_cycles);
    int start;
    start = cyc;
    while (core_state != state) begin
      @(negedge clk);
      if (int'(cyc) - start > limit_cycles)
        give_up($sformatf("state %s not reached, still %s", state.name(), core_state.name()));
    end
  endtask

  task automatic wait_h_ready(int limit_cycles);
    int start;
    start = cyc;
    while (!h_ready) begin
      @(negedge clk);
      if (int'(cyc) - start > limit_cycles) give_up("h_ready did not return");
    end
  endtask

  task automatic read_sv(int first, int last);
    for (int t = first; t <= last; t++) begin
      apb_touch(A_SV + 12'(8 * t));
      apb_touch(A_SV + 12'(8 * t + 4));
    end
  endtask

  task automatic read_sv_sample(int count);
    int t;
    read_sv(0, 0);
    read_sv(TONES - 1, TONES - 1);
    for (int i = 0; i < count; i++) begin
      t = $urandom_range(1, TONES - 2);
      read_sv(t, t);
    end
  endtask

  task automatic read_counters();
    apb_touch(A_SOUNDINGS);
    apb_touch(A_REPORT_CYCLES);
    apb_touch(A_TILE_CYCLES);
    apb_touch(A_STATUS);
    apb_touch(A_IRQ_STATUS);
  endtask

  // resets are asserted a fraction of a cycle after an edge, never on one
  task automatic core_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * period);
    rst_n = 1'b0;
    #(cycles * period);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles, real phase);
    @(posedge pclk);
    #(phase * pclk_period);
    presetn = 1'b0;
    #(cycles * pclk_period);
    presetn = 1'b1;
  endtask

  // The design's own assertions are off until reset has reached every
  // register, since a run may start from any state (all ones in the
  // gate-level runs).
  task automatic power_on();
    $assertoff;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_wait(24);
    $asserton;
    checks_on = 1'b1;
    #(0.41 * pclk_period);
    presetn = 1'b1;
    clk_wait(7);
    #(0.3 * period);
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    power_on();
    wait_cfg_synced();
    wait_status(ST_DROP, 1'b1);
    resync();
  endtask

  task automatic finish_sounding(int count, int limit_cycles, bit all_sv);
    wait_report(count, limit_cycles);
    pclk_wait(10);
    read_counters();
    if (all_sv) read_sv(0, TONES - 1);
    else read_sv_sample(6);
  endtask

  `include "bfe_top_tests.svh"

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    for (int t = 0; t < TONES; t++) sv_src[t] = -1;
    load_cases();

    case (test_name)
      "workload":     limit_us = 60.0;
      "apb":          limit_us = 40.0;
      "apb_reset":    limit_us = 60.0;
      "core_reset":   limit_us = 90.0;
      "backpressure": limit_us = 250.0;
      "min_reset":    limit_us = 250.0;
      default:        limit_us = 150.0;
    endcase
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "soundings":    test_soundings();
      "sweeps":       test_sweeps();
      "backpressure": test_backpressure();
      "apb":          test_apb();
      "config":       test_config();
      "framing":      test_framing();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "min_reset":    test_min_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    clk_wait(20);
    finish_run();
  end

endmodule
