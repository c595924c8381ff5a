// =============================================================================
// bfe_top.v : Luverne-BFE top level
// =============================================================================
module bfe_top #(
  parameter NUM_TILES = 12
) (
  // Clocks, resets and test
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,
  // H input
  input  wire         h_valid,
  output wire         h_ready,
  input  wire [127:0] h_data,
  input  wire         h_last,
  // Report output
  output wire         rpt_valid,
  input  wire         rpt_ready,
  output wire [63:0]  rpt_data,
  output wire         rpt_last,
  // APB
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         irq,
  // Pass-through
  input  wire [288:0] pt_in,
  output wire [288:0] pt_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  // Resets
  wire                    core_port_rst_n;
  wire                    core_rst_n;
  wire                    engine_rst_n;
  wire [NUM_TILES-1:0]    tile_rst_n;
  wire                    apb_port_rst_n;
  wire                    apb_rst_n;
  wire                    apb_core_rst_n;
  wire                    gate_test;

  // Shadow and sounding register
  wire [1:0]              shadow_nb;
  wire [2:0]              shadow_sweeps;
  wire [15:0]             shadow_threshold;
  wire                    shadow_valid;
  wire [1:0]              nb_sel;
  wire [2:0]              cfg_sweeps;
  wire [15:0]             cfg_threshold;
  wire                    accept_open;
  wire                    sounding_busy;
  wire                    sv_owned;
  wire                    report_go;
  wire                    engine_clear;
  wire                    tile_cancel;
  wire                    resync;
  wire                    sv_release;

  // H input and store
  wire [1:0]              beat_nb;
  wire [2:0]              beat_sweeps;
  wire [15:0]             beat_threshold;
  wire                    drop;
  wire                    start;
  wire                    complete;
  wire                    h_error;
  wire                    h_error_event;
  wire                    store_write;
  wire                    store_bank;
  wire [7:0]              store_address;
  wire [127:0]            store_data;
  wire [6:0]              tones_stored;
  wire                    h_read_enable;
  wire                    h_read_bank;
  wire [7:0]              h_read_address;
  wire                    h_read_grant;
  wire [127:0]            h_read_data;

  // Scheduler and broadcast
  wire                    load;
  wire [NUM_TILES-1:0]    load_tile;
  wire [6:0]              load_tone;
  wire                    loader_ready;
  wire [NUM_TILES*7-1:0]  tile_tone;
  wire [NUM_TILES-1:0]    ld_valid;
  wire [511:0]            ld_data;

  // Tiles
  wire [NUM_TILES-1:0]    dr_req;
  wire [NUM_TILES-1:0]    dr_grant;
  wire [NUM_TILES-1:0]    dr_valid;
  wire [NUM_TILES*32-1:0] dr_data;
  wire [NUM_TILES-1:0]    dr_last;
  wire [NUM_TILES-1:0]    tile_busy;
  wire [NUM_TILES*4+3:0]  scan_link;

  // Drain, quantizer and stores
  wire                    capture_valid;
  wire [31:0]             capture_data;
  wire [4:0]              capture_beat;
  wire [6:0]              capture_tone;
  wire                    sv_write_enable;
  wire [6:0]              sv_write_address;
  wire [63:0]             sv_write_data;
  wire                    released;
  wire [NUM_TILES-1:0]    released_tile;
  wire                    v_write_enable;
  wire [7:0]              v_write_address;
  wire [127:0]            v_write_data;
  wire                    v_read_enable;
  wire [7:0]              v_read_address;
  wire                    v_read_grant;
  wire [127:0]            v_read_data;
  wire [6:0]              query_tone;
  wire                    query_done;
  wire                    query_next;
  wire                    sv_read_enable;
  wire [6:0]              sv_read_address;
  wire                    sv_read_grant;
  wire [63:0]             sv_read_data;

  // Report results
  wire                    report_done;
  wire                    overrun;
  wire [15:0]             soundings;
  wire [15:0]             report_cycles;
  wire [23:0]             tile_cycles;

  // APB crossings
  wire                    cfg_send;
  wire [20:0]             cfg_data;
  wire                    cfg_taken;
  wire                    cfg_idle;
  wire                    cmd_send;
  wire [1:0]              cmd_data;
  wire                    cmd_taken;
  wire                    event_strobe;
  wire [2:0]              event_data;
  wire                    read_start;
  wire [8:0]              read_address;
  wire                    read_idle;
  wire                    read_done;
  wire [31:0]             read_data;
  wire                    read_error;
  wire                    status_cfg_valid;
  wire                    status_drop;
  wire                    status_busy;
  wire                    status_sv_owned;
  wire                    status_core_reset;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  bfe_reset_ctrl #(
    .NUM_TILES (NUM_TILES)
  ) u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .engine_clear    (engine_clear),
    .tile_cancel     (tile_cancel),
    .core_port_rst_n (core_port_rst_n),
    .core_rst_n      (core_rst_n),
    .engine_rst_n    (engine_rst_n),
    .tile_rst_n      (tile_rst_n),
    .apb_port_rst_n  (apb_port_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_core_rst_n  (apb_core_rst_n),
    .gate_test       (gate_test)
  );

  // ---------------------------------------------------------------------------
  // APB registers and clock crossings
  // ---------------------------------------------------------------------------
  bfe_apb_regs u_apb_regs (
    .pclk              (pclk),
    .port_rst_n        (apb_port_rst_n),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .cfg_send          (cfg_send),
    .cfg_data          (cfg_data),
    .cfg_taken         (cfg_taken),
    .cfg_idle          (cfg_idle),
    .cmd_send          (cmd_send),
    .cmd_data          (cmd_data),
    .cmd_taken         (cmd_taken),
    .event_strobe      (event_strobe),
    .event_data        (event_data),
    .read_start        (read_start),
    .read_address      (read_address),
    .read_idle         (read_idle),
    .read_done         (read_done),
    .read_data         (read_data),
    .read_error        (read_error),
    .status_cfg_valid  (status_cfg_valid),
    .status_drop       (status_drop),
    .status_busy       (status_busy),
    .status_sv_owned   (status_sv_owned),
    .status_core_reset (status_core_reset)
  );

  bfe_cdc u_cdc (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_port_rst_n    (apb_port_rst_n),
    .cfg_send          (cfg_send),
    .cfg_data          (cfg_data),
    .cfg_taken         (cfg_taken),
    .cfg_idle          (cfg_idle),
    .cmd_send          (cmd_send),
    .cmd_data          (cmd_data),
    .cmd_taken         (cmd_taken),
    .event_strobe      (event_strobe),
    .event_data        (event_data),
    .read_start        (read_start),
    .read_address      (read_address),
    .read_idle         (read_idle),
    .read_done         (read_done),
    .read_data         (read_data),
    .read_error        (read_error),
    .status_cfg_valid  (status_cfg_valid),
    .status_drop       (status_drop),
    .status_busy       (status_busy),
    .status_sv_owned   (status_sv_owned),
    .status_core_reset (status_core_reset),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_port_rst_n   (core_port_rst_n),
    .apb_core_rst_n    (apb_core_rst_n),
    .shadow_nb         (shadow_nb),
    .shadow_sweeps     (shadow_sweeps),
    .shadow_threshold  (shadow_threshold),
    .shadow_valid      (shadow_valid),
    .resync            (resync),
    .sv_release        (sv_release),
    .report_done       (report_done),
    .h_error           (h_error_event),
    .overrun           (overrun),
    .drop              (drop),
    .busy              (sounding_busy),
    .sv_owned          (sv_owned),
    .soundings         (soundings),
    .report_cycles     (report_cycles),
    .tile_cycles       (tile_cycles),
    .sv_read_enable    (sv_read_enable),
    .sv_read_address   (sv_read_address),
    .sv_read_grant     (sv_read_grant),
    .sv_read_data      (sv_read_data)
  );

  // ---------------------------------------------------------------------------
  // Sounding control
  // ---------------------------------------------------------------------------
  bfe_sounding u_sounding (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .complete         (complete),
    .h_error          (h_error),
    .report_done      (report_done),
    .sv_release       (sv_release),
    .shadow_nb        (beat_nb),
    .shadow_sweeps    (beat_sweeps),
    .shadow_threshold (beat_threshold),
    .nb_sel           (nb_sel),
    .cfg_sweeps       (cfg_sweeps),
    .cfg_threshold    (cfg_threshold),
    .accept_open      (accept_open),
    .busy             (sounding_busy),
    .sv_owned         (sv_owned),
    .report_go        (report_go),
    .engine_clear     (engine_clear),
    .tile_cancel      (tile_cancel)
  );

  // ---------------------------------------------------------------------------
  // H input and store
  // ---------------------------------------------------------------------------
  bfe_h_in u_h_in (
    .clk              (clk),
    .port_rst_n       (core_port_rst_n),
    .rst_n            (core_rst_n),
    .apb_core_rst_n   (apb_core_rst_n),
    .h_valid          (h_valid),
    .h_ready          (h_ready),
    .h_data           (h_data),
    .h_last           (h_last),
    .accept_open      (accept_open),
    .shadow_valid     (shadow_valid),
    .shadow_nb        (shadow_nb),
    .shadow_sweeps    (shadow_sweeps),
    .shadow_threshold (shadow_threshold),
    .resync           (resync),
    .abort            (engine_clear),
    .drop             (drop),
    .start            (start),
    .complete         (complete),
    .h_error          (h_error),
    .h_error_event    (h_error_event),
    .beat_nb          (beat_nb),
    .beat_sweeps      (beat_sweeps),
    .beat_threshold   (beat_threshold),
    .store_write      (store_write),
    .store_bank       (store_bank),
    .store_address    (store_address),
    .store_data       (store_data),
    .tones_stored     (tones_stored)
  );

  bfe_h_store u_h_store (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .write_enable  (store_write),
    .write_bank    (store_bank),
    .write_address (store_address),
    .write_data    (store_data),
    .read_enable   (h_read_enable),
    .read_bank     (h_read_bank),
    .read_address  (h_read_address),
    .read_grant    (h_read_grant),
    .read_data     (h_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and load broadcast
  // ---------------------------------------------------------------------------
  bfe_sched #(
    .NUM_TILES (NUM_TILES)
  ) u_sched (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .start         (start),
    .tones_stored  (tones_stored),
    .loader_ready  (loader_ready),
    .released      (released),
    .released_tile (released_tile),
    .load          (load),
    .load_tile     (load_tile),
    .load_tone     (load_tone),
    .tile_tone     (tile_tone)
  );

  bfe_bcast #(
    .NUM_TILES (NUM_TILES)
  ) u_bcast (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .gate_test    (gate_test),
    .load         (load),
    .load_tile    (load_tile),
    .load_tone    (load_tone),
    .ready        (loader_ready),
    .read_enable  (h_read_enable),
    .read_bank    (h_read_bank),
    .read_address (h_read_address),
    .read_grant   (h_read_grant),
    .read_data    (h_read_data),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data)
  );

  // ---------------------------------------------------------------------------
  // Tile array
  // ---------------------------------------------------------------------------
  assign scan_link[3:0] = scan_in[3:0];

  // Tiles are numbered in a snake from the south-west corner of the array,
  // four to a row, and take the load data copy of their own column
  genvar k;
  generate
    for (k = 0; k < NUM_TILES; k = k + 1) begin : g_tile
      localparam COLUMN = ((k / 4) % 2 == 1) ? 3 - k % 4 : k % 4;

      bfe_tile u_tile (
        .clk           (clk),
        .rst_n         (tile_rst_n[k]),
        .ld_valid      (ld_valid[k]),
        .ld_data       (ld_data[COLUMN*128 +: 128]),
        .dr_req        (dr_req[k]),
        .dr_grant      (dr_grant[k]),
        .dr_valid      (dr_valid[k]),
        .dr_data       (dr_data[k*32 +: 32]),
        .dr_last       (dr_last[k]),
        .cfg_sweeps    (cfg_sweeps),
        .cfg_threshold (cfg_threshold),
        .busy          (tile_busy[k]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_link[k*4 +: 4]),
        .scan_out      (scan_link[k*4+4 +: 4])
      );
    end
  endgenerate

  // Chains 0 to 3 end at the last tile, and the pclk chain is stitched later
  assign scan_out[3:0] = scan_link[NUM_TILES*4 +: 4];
  assign scan_out[4] = 1'b0;

  // ---------------------------------------------------------------------------
  // Drain, quantizer and stores
  // ---------------------------------------------------------------------------
  bfe_drain #(
    .NUM_TILES (NUM_TILES)
  ) u_drain (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .dr_req           (dr_req),
    .dr_grant         (dr_grant),
    .dr_valid         (dr_valid),
    .dr_data          (dr_data),
    .dr_last          (dr_last),
    .tile_tone        (tile_tone),
    .capture_valid    (capture_valid),
    .capture_data     (capture_data),
    .capture_beat     (capture_beat),
    .capture_tone     (capture_tone),
    .sv_write_enable  (sv_write_enable),
    .sv_write_address (sv_write_address),
    .sv_write_data    (sv_write_data),
    .released         (released),
    .released_tile    (released_tile)
  );

  bfe_quant u_quant (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .gate_test     (gate_test),
    .nb_sel        (nb_sel),
    .in_valid      (capture_valid),
    .in_beat       (capture_beat),
    .in_data       (capture_data),
    .in_tone       (capture_tone),
    .write_enable  (v_write_enable),
    .write_address (v_write_address),
    .write_data    (v_write_data)
  );

  bfe_v_store u_v_store (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .clear         (start),
    .write_enable  (v_write_enable),
    .write_address (v_write_address),
    .write_data    (v_write_data),
    .read_enable   (v_read_enable),
    .read_address  (v_read_address),
    .read_grant    (v_read_grant),
    .read_data     (v_read_data),
    .query_tone    (query_tone),
    .query_done    (query_done),
    .query_next    (query_next)
  );

  bfe_sv_store u_sv_store (
    .clk           (clk),
    .write_enable  (sv_write_enable),
    .write_address (sv_write_address),
    .write_data    (sv_write_data),
    .read_enable   (sv_read_enable),
    .read_address  (sv_read_address),
    .read_grant    (sv_read_grant),
    .read_data     (sv_read_data)
  );

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  bfe_report #(
    .NUM_TILES (NUM_TILES)
  ) u_report (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .gate_test     (gate_test),
    .nb_sel        (nb_sel),
    .go            (report_go),
    .start         (start),
    .complete      (complete),
    .abort         (engine_clear),
    .query_tone    (query_tone),
    .query_done    (query_done),
    .query_next    (query_next),
    .read_enable   (v_read_enable),
    .read_address  (v_read_address),
    .read_grant    (v_read_grant),
    .read_data     (v_read_data),
    .tile_busy     (tile_busy),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .done          (report_done),
    .overrun       (overrun),
    .soundings     (soundings),
    .report_cycles (report_cycles),
    .tile_cycles   (tile_cycles)
  );

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------
  bfe_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
