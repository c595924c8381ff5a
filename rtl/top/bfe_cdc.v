// =============================================================================
// bfe_cdc.v : crossings between the APB and core clocks
// =============================================================================
module bfe_cdc (
  // APB side
  input  wire        pclk,
  input  wire        apb_rst_n,
  input  wire        apb_port_rst_n,
  input  wire        cfg_send,
  input  wire [20:0] cfg_data,
  output wire        cfg_taken,
  output wire        cfg_idle,
  input  wire        cmd_send,
  input  wire [1:0]  cmd_data,
  output wire        cmd_taken,
  output wire        event_strobe,
  output wire [2:0]  event_data,
  input  wire        read_start,
  input  wire [8:0]  read_address,
  output wire        read_idle,
  output wire        read_done,
  output wire [31:0] read_data,
  output wire        read_error,
  output wire        status_cfg_valid,
  output wire        status_drop,
  output wire        status_busy,
  output wire        status_sv_owned,
  output wire        status_core_reset,
  // Core side
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        core_port_rst_n,
  input  wire        apb_core_rst_n,
  output reg  [1:0]  shadow_nb,
  output reg  [2:0]  shadow_sweeps,
  output reg  [15:0] shadow_threshold,
  output reg         shadow_valid,
  output wire        resync,
  output wire        sv_release,
  input  wire        report_done,
  input  wire        h_error,
  input  wire        overrun,
  input  wire        drop,
  input  wire        busy,
  input  wire        sv_owned,
  input  wire [15:0] soundings,
  input  wire [15:0] report_cycles,
  input  wire [23:0] tile_cycles,
  output wire        sv_read_enable,
  output wire [6:0]  sv_read_address,
  input  wire        sv_read_grant,
  input  wire [63:0] sv_read_data
);

  // ---------------------------------------------------------------------------
  // Configuration, APB to core
  // ---------------------------------------------------------------------------
  wire        cfg_strobe;
  wire [20:0] cfg_delivered;
  wire        apb_running;
  wire        apb_in_reset;

  bfe_cdc_handshake #(
    .WIDTH (21)
  ) u_cfg (
    .src_clk    (pclk),
    .src_rst_n  (apb_rst_n),
    .src_send   (cfg_send),
    .src_data   (cfg_data),
    .src_taken  (cfg_taken),
    .src_idle   (cfg_idle),
    .dst_clk    (clk),
    .dst_rst_n  (core_rst_n),
    .dst_strobe (cfg_strobe),
    .dst_data   (cfg_delivered)
  );

  bfe_sync2 u_apb_reset_sync (
    .clk (clk),
    .d   (apb_port_rst_n),
    .q   (apb_running)
  );

  assign apb_in_reset = ~apb_running;

  // The shadow is invalid while either reset is seen, and a transfer that
  // lands during an APB reset is dropped because the registers will resend.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_nb <= 2'd0;
      shadow_sweeps <= 3'd4;
      shadow_threshold <= 16'd0;
      shadow_valid <= 1'b0;
    end else if (apb_in_reset) begin
      shadow_valid <= 1'b0;
    end else if (cfg_strobe) begin
      shadow_nb <= cfg_delivered[1:0];
      shadow_sweeps <= cfg_delivered[4:2];
      shadow_threshold <= cfg_delivered[20:5];
      shadow_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands, APB to core
  // ---------------------------------------------------------------------------
  wire       cmd_strobe;
  wire [1:0] cmd_delivered;
  reg  [1:0] cmd_pulse;

  bfe_cdc_handshake #(
    .WIDTH (2)
  ) u_cmd (
    .src_clk    (pclk),
    .src_rst_n  (apb_rst_n),
    .src_send   (cmd_send),
    .src_data   (cmd_data),
    .src_taken  (cmd_taken),
    .src_idle   (),
    .dst_clk    (clk),
    .dst_rst_n  (core_rst_n),
    .dst_strobe (cmd_strobe),
    .dst_data   (cmd_delivered)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_pulse <= 2'b00;
    end else begin
      cmd_pulse <= cmd_delivered & {2{cmd_strobe}};
    end
  end

  assign resync = cmd_pulse[0];
  assign sv_release = cmd_pulse[1];

  // ---------------------------------------------------------------------------
  // Interrupt events, core to APB
  // ---------------------------------------------------------------------------
  reg  [2:0] event_pending;
  wire       event_taken;
  wire [2:0] event_new;

  assign event_new = {overrun, h_error, report_done};

  // Nothing is collected while presetn is seen on clk, because the pclk side
  // refuses only the transfer that is up at its release and would deliver
  // what collected behind it.
  always @(posedge clk) begin
    if (!core_rst_n || !apb_core_rst_n) begin
      event_pending <= 3'b000;
    end else if (event_taken) begin
      event_pending <= event_new;
    end else begin
      event_pending <= event_pending | event_new;
    end
  end

  bfe_cdc_handshake #(
    .WIDTH (3)
  ) u_event (
    .src_clk    (clk),
    .src_rst_n  (core_rst_n),
    .src_send   (|event_pending),
    .src_data   (event_pending),
    .src_taken  (event_taken),
    .src_idle   (),
    .dst_clk    (pclk),
    .dst_rst_n  (apb_rst_n),
    .dst_strobe (event_strobe),
    .dst_data   (event_data)
  );

  // ---------------------------------------------------------------------------
  // Status levels, core to APB
  // ---------------------------------------------------------------------------
  // BUSY and SV_OWNED are decoded from the sounding state, so they are
  // registered here to give each synchronizer a single flip-flop as source.
  reg busy_launch;
  reg sv_owned_launch;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      busy_launch <= 1'b0;
      sv_owned_launch <= 1'b0;
    end else begin
      busy_launch <= busy;
      sv_owned_launch <= sv_owned;
    end
  end

  bfe_sync2 u_cfg_valid_sync (
    .clk (pclk),
    .d   (shadow_valid),
    .q   (status_cfg_valid)
  );

  bfe_sync2 u_drop_sync (
    .clk (pclk),
    .d   (drop),
    .q   (status_drop)
  );

  bfe_sync2 u_busy_sync (
    .clk (pclk),
    .d   (busy_launch),
    .q   (status_busy)
  );

  bfe_sync2 u_sv_owned_sync (
    .clk (pclk),
    .d   (sv_owned_launch),
    .q   (status_sv_owned)
  );

  wire core_running;

  bfe_sync2 u_core_reset_sync (
    .clk (pclk),
    .d   (core_port_rst_n),
    .q   (core_running)
  );

  assign status_core_reset = ~core_running;

  // ---------------------------------------------------------------------------
  // Core-domain reads, APB side
  // ---------------------------------------------------------------------------
  localparam [1:0] APB_IDLE  = 2'd0;
  localparam [1:0] APB_WAIT  = 2'd1;
  localparam [1:0] APB_CLEAR = 2'd2;

  reg  [1:0]  apb_state;
  reg         read_request;
  reg  [8:0]  address_hold;
  wire        read_acknowledge_seen;

  reg         read_acknowledge;
  reg  [31:0] data_hold;
  reg         error_hold;

  bfe_sync2 u_read_acknowledge_sync (
    .clk (pclk),
    .d   (read_acknowledge),
    .q   (read_acknowledge_seen)
  );

  // After an APB reset the request waits for the last acknowledge to fall
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_CLEAR;
      read_request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (read_start) begin
            read_request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (read_done) begin
            read_request <= 1'b0;
            apb_state <= APB_CLEAR;
          end
        end
        default: begin
          if (!read_acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge pclk) begin
    if (read_start) begin
      address_hold <= read_address;
    end
  end

  assign read_idle = (apb_state == APB_IDLE);
  assign read_done = (apb_state == APB_WAIT) & (read_acknowledge_seen | status_core_reset);
  assign read_error = status_core_reset | error_hold;
  assign read_data = data_hold;

  // ---------------------------------------------------------------------------
  // Core-domain reads, core side
  // ---------------------------------------------------------------------------
  localparam [1:0] CORE_IDLE    = 2'd0;
  localparam [1:0] CORE_SRAM    = 2'd1;
  localparam [1:0] CORE_CAPTURE = 2'd2;

  reg  [1:0] core_state;
  reg        core_armed;
  reg  [8:0] core_address;
  wire       read_request_seen;
  wire       read_accept;
  reg [31:0] register_value;

  bfe_sync2 u_read_request_sync (
    .clk (clk),
    .d   (read_request),
    .q   (read_request_seen)
  );

  assign read_accept = read_request_seen & ~read_acknowledge & (core_state == CORE_IDLE);

  always @(posedge clk) begin
    if (read_accept) begin
      core_address <= address_hold;
    end
  end

  always @(*) begin
    case (core_address[1:0])
      2'd2:    register_value = {16'd0, soundings};
      2'd3:    register_value = {16'd0, report_cycles};
      default: register_value = {8'd0, tile_cycles};
    endcase
  end

  // A request still up from before a core reset ends with an error
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_armed <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      if (!read_request_seen) begin
        core_armed <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (!read_request_seen) begin
            read_acknowledge <= 1'b0;
          end else if (read_accept) begin
            if (!core_armed) begin
              read_acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_SRAM;
            end
          end
        end
        CORE_SRAM: begin
          if (!core_address[8]) begin
            read_acknowledge <= 1'b1;
            core_state <= CORE_IDLE;
          end else if (sv_read_grant) begin
            core_state <= CORE_CAPTURE;
          end
        end
        default: begin
          read_acknowledge <= 1'b1;
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (read_accept) begin
      error_hold <= ~core_armed;
    end
    if (core_state == CORE_SRAM && !core_address[8]) begin
      data_hold <= register_value;
    end
    if (core_state == CORE_CAPTURE) begin
      data_hold <= core_address[0] ? sv_read_data[63:32] : sv_read_data[31:0];
    end
  end

  assign sv_read_enable = (core_state == CORE_SRAM) & core_address[8];
  assign sv_read_address = core_address[7:1];

endmodule
