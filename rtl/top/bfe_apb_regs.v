// =============================================================================
// bfe_apb_regs.v : APB slave and configuration registers
// =============================================================================
module bfe_apb_regs (
  input  wire        pclk,
  input  wire        port_rst_n,
  input  wire        rst_n,
  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         irq,
  // Crossings
  output wire        cfg_send,
  output wire [20:0] cfg_data,
  input  wire        cfg_taken,
  input  wire        cfg_idle,
  output wire        cmd_send,
  output wire [1:0]  cmd_data,
  input  wire        cmd_taken,
  input  wire        event_strobe,
  input  wire [2:0]  event_data,
  output wire        read_start,
  output wire [8:0]  read_address,
  input  wire        read_idle,
  input  wire        read_done,
  input  wire [31:0] read_data,
  input  wire        read_error,
  input  wire        status_cfg_valid,
  input  wire        status_drop,
  input  wire        status_busy,
  input  wire        status_sv_owned,
  input  wire        status_core_reset
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  wire [9:0] word;
  wire       select_ctrl;
  wire       select_threshold;
  wire       select_cmd;
  wire       select_status;
  wire       select_irq_status;
  wire       select_irq_enable;
  wire       select_counter;
  wire       select_sv;
  wire       select_core;
  wire       access_error;
  wire       core_read;
  wire       waiting;
  wire       commit;

  assign word = apb_paddr[11:2];
  assign select_ctrl = (word == 10'd0);
  assign select_threshold = (word == 10'd1);
  assign select_cmd = (word == 10'd2);
  assign select_status = (word == 10'd3);
  assign select_irq_status = (word == 10'd4);
  assign select_irq_enable = (word == 10'd5);
  assign select_counter = (word == 10'd6) | (word == 10'd7) | (word == 10'd8);
  assign select_sv = apb_paddr[11] & (apb_paddr[10:3] < 8'd114);
  assign select_core = select_counter | select_sv;

  assign access_error = ~(select_ctrl | select_threshold | select_cmd | select_status |
                          select_irq_status | select_irq_enable | select_core) |
                        (apb_pwrite & (select_status | select_core));
  assign core_read = ~apb_pwrite & select_core;

  assign waiting = apb_psel & ~apb_pready;
  assign commit = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  reg  [1:0]  nb_sel;
  reg  [2:0]  sweeps;
  reg  [15:0] threshold;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  reg         cfg_dirty;
  reg  [1:0]  cmd_pending;
  reg         read_issued;
  wire        cfg_synced;

  always @(posedge pclk) begin
    if (!rst_n) begin
      nb_sel <= 2'd0;
      sweeps <= 3'd4;
      threshold <= 16'd0;
      irq_enable <= 3'b000;
    end else begin
      if (commit && select_ctrl) begin
        nb_sel <= apb_pwdata[1:0];
        sweeps <= apb_pwdata[6:4];
      end
      if (commit && select_threshold) begin
        threshold <= apb_pwdata[15:0];
      end
      if (commit && select_irq_enable) begin
        irq_enable <= apb_pwdata[2:0];
      end
    end
  end

  // An event in the cycle of its clearing write leaves the bit set
  always @(posedge pclk) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
    end else begin
      irq_status <= (irq_status & ~({3{commit & select_irq_status}} & apb_pwdata[2:0])) |
                    ({3{event_strobe}} & event_data);
    end
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and commands towards the core
  // ---------------------------------------------------------------------------
  // The configuration is sent again after a write, after presetn, and when
  // the core reports an invalid shadow while no transfer is under way.
  always @(posedge pclk) begin
    if (!rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (commit && (select_ctrl || select_threshold)) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_idle && !status_cfg_valid && !cfg_dirty) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_taken) begin
      cfg_dirty <= 1'b0;
    end
  end

  assign cfg_send = cfg_dirty;
  assign cfg_data = {threshold, sweeps, nb_sel};
  assign cfg_synced = status_cfg_valid & ~cfg_dirty & cfg_idle;

  // A command written while STATUS.CORE_RESET reads 1, or still waiting for
  // the handshake when it rises, is dropped, so that the drop state entered
  // at the release of rst_n stays (doc/top.rst 5.1).
  always @(posedge pclk) begin
    if (!rst_n || status_core_reset) begin
      cmd_pending <= 2'b00;
    end else if (commit && select_cmd) begin
      cmd_pending <= (cmd_pending & {2{~cmd_taken}}) | apb_pwdata[1:0];
    end else if (cmd_taken) begin
      cmd_pending <= 2'b00;
    end
  end

  assign cmd_send = |cmd_pending;
  assign cmd_data = cmd_pending;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  reg [31:0] local_value;

  always @(*) begin
    local_value = 32'd0;
    if (select_ctrl) begin
      local_value = {25'd0, sweeps, 2'd0, nb_sel};
    end
    if (select_threshold) begin
      local_value = {16'd0, threshold};
    end
    if (select_status) begin
      local_value = {27'd0, status_core_reset, status_sv_owned, status_busy, status_drop, cfg_synced};
    end
    if (select_irq_status) begin
      local_value = {29'd0, irq_status};
    end
    if (select_irq_enable) begin
      local_value = {29'd0, irq_enable};
    end
  end

  assign read_start = rst_n & waiting & core_read & ~read_issued & ~status_core_reset & read_idle;
  // Bit 10 of the address is zero for every core-domain register
  assign read_address = {word[9], word[7:0]};

  always @(posedge pclk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else if (read_start) begin
      read_issued <= 1'b1;
    end else if (read_done) begin
      read_issued <= 1'b0;
    end
  end

  // pready falls on the first edge of presetn and opens only with the logic
  always @(posedge pclk) begin
    if (!port_rst_n || !rst_n) begin
      apb_pready <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
    end else if (read_done) begin
      apb_pready <= 1'b1;
    end else if (waiting && !core_read) begin
      apb_pready <= 1'b1;
    end else if (waiting && !read_issued && status_core_reset) begin
      apb_pready <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (!apb_pready && read_done) begin
      apb_pslverr <= read_error;
      apb_prdata <= read_error ? 32'd0 : read_data;
    end else if (waiting && !core_read) begin
      apb_pslverr <= access_error;
      apb_prdata <= (access_error || apb_pwrite) ? 32'd0 : local_value;
    end else if (waiting && !read_issued && status_core_reset) begin
      apb_pslverr <= 1'b1;
      apb_prdata <= 32'd0;
    end
  end

endmodule
