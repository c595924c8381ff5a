// ----------------------------------------------------------------------------
//  bfe_tile.v   Jacobi SVD tile: ports, control and datapath
// ----------------------------------------------------------------------------

module bfe_tile (
    input  wire         clk,
    input  wire         rst_n,

    // load
    input  wire         ld_valid,
    input  wire [127:0] ld_data,

    // drain
    output wire         dr_req,
    input  wire         dr_grant,
    output wire         dr_valid,
    output wire [31:0]  dr_data,
    output wire         dr_last,

    // configuration and status
    input  wire [2:0]   cfg_sweeps,
    input  wire [15:0]  cfg_threshold,
    output reg          busy,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out
);

    // ------------------------------------------------------------------------
    //  Port registers
    // ------------------------------------------------------------------------
    reg         reset_n_q;
    reg         ld_valid_q;
    reg [127:0] ld_data_q;
    reg         dr_grant_q;
    reg [2:0]   sweeps_q;
    reg [15:0]  threshold_q;

    wire reset = ~reset_n_q;

    // The input registers have no reset: the logic behind them leaves reset
    // one cycle after rst_n rises at the pin, so a beat or grant in the first
    // cycle after reset still reaches it, and one sent during reset does not.
    always @(posedge clk) begin
        reset_n_q   <= rst_n;
        ld_valid_q  <= ld_valid;
        ld_data_q   <= ld_data;
        dr_grant_q  <= dr_grant;
        sweeps_q    <= cfg_sweeps;
        threshold_q <= cfg_threshold;
    end

    // sweep limit 0 runs one sweep and 7 runs six
    wire [2:0] sweep_limit = (sweeps_q == 3'd0) ? 3'd1 : ((sweeps_q == 3'd7) ? 3'd6 : sweeps_q);

    // Scan is stitched after synthesis.
    assign scan_out = 4'b0000;

    wire test_enable = scan_en | test_mode;

    // ------------------------------------------------------------------------
    //  Units
    // ------------------------------------------------------------------------
    wire [127:0] read_data;
    wire [383:0] off_diagonal;
    wire [63:0]  diagonal;

    wire         first_beat;
    wire         start;
    wire [4:0]   shift;
    wire         load_read;
    wire [19:0]  load_read_address;
    wire [19:0]  load_write_address;
    wire [3:0]   load_write;
    wire [127:0] load_write_data;

    wire         below;
    wire         done;
    wire [19:0]  seq_read_address;
    wire [5:0]   p_kind;
    wire [1:0]   p_half;
    wire [23:0]  p_select;
    wire [1:0]   vector_write;
    wire [7:0]   vector_index;
    wire         halves_write;
    wire         halves_pair;
    wire [1:0]   w_valid;
    wire [5:0]   w_kind;
    wire [1:0]   w_half;
    wire [19:0]  w_address;

    wire         drain_read;
    wire [4:0]   drain_read_address;

    bfe_tile_load u_load (
        .clk           (clk),
        .reset         (reset),
        .ld_valid      (ld_valid_q),
        .ld_data       (ld_data_q),
        .release_tile  (dr_last),
        .read_data     (read_data),
        .first_beat    (first_beat),
        .start         (start),
        .shift         (shift),
        .read_active   (load_read),
        .read_address  (load_read_address),
        .write_address (load_write_address),
        .write_enable  (load_write),
        .write_data    (load_write_data)
    );

    bfe_pair_seq u_seq (
        .clk          (clk),
        .reset        (reset),
        .start        (start),
        .sweep_limit  (sweep_limit),
        .below        (below),
        .done         (done),
        .read_address (seq_read_address),
        .p_kind       (p_kind),
        .p_half       (p_half),
        .p_select     (p_select),
        .vector_write (vector_write),
        .vector_index (vector_index),
        .halves_write (halves_write),
        .halves_pair  (halves_pair),
        .w_valid      (w_valid),
        .w_kind       (w_kind),
        .w_half       (w_half),
        .w_address    (w_address)
    );

    // ------------------------------------------------------------------------
    //  Register file ports
    // ------------------------------------------------------------------------
    // Loading, normalization and V initialization never overlap a writeback,
    // so their ports simply take precedence.
    wire [19:0]  wb_address;
    wire [3:0]   wb_re;
    wire [3:0]   wb_im;
    wire [127:0] wb_data;

    wire [19:0]  write_address;
    wire [127:0] write_data;
    wire [3:0]   write_re = load_write | wb_re;
    wire [3:0]   write_im = load_write | wb_im;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_port
            assign write_address[5*k+4:5*k] = load_write[k] ? load_write_address[5*k+4:5*k] : wb_address[5*k+4:5*k];
            assign write_data[32*k+31:32*k] = load_write[k] ? load_write_data[32*k+31:32*k] : wb_data[32*k+31:32*k];
        end
    endgenerate

    wire [19:0] read_address = drain_read ? {seq_read_address[19:5], drain_read_address}
                             : (load_read ? load_read_address : seq_read_address);

    bfe_regfile u_regfile (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_address (write_address),
        .write_re      (write_re),
        .write_im      (write_im),
        .write_data    (write_data),
        .read_address  (read_address),
        .read_data     (read_data),
        .off_diagonal  (off_diagonal),
        .diagonal      (diagonal)
    );

    // ------------------------------------------------------------------------
    //  CORDIC units
    // ------------------------------------------------------------------------
    wire [17:0] x_in_0;
    wire [17:0] y_in_0;
    wire [17:0] x_in_1;
    wire [17:0] y_in_1;
    wire        vector_0;
    wire        vector_1;
    wire [17:0] z_in_0;
    wire [17:0] z_in_1;
    wire [17:0] x_out_0;
    wire [17:0] y_out_0;
    wire [17:0] x_out_1;
    wire [17:0] y_out_1;
    wire [17:0] angle_last_0;
    wire [17:0] angle_last_1;
    wire [17:0] angle_held_0;
    wire [17:0] angle_held_1;

    bfe_operand #(.SECOND(0)) u_operand_0 (
        .operands (read_data),
        .kind     (p_kind[2:0]),
        .half     (p_half[0]),
        .x        (x_in_0),
        .y        (y_in_0),
        .vector   (vector_0)
    );

    bfe_operand #(.SECOND(1)) u_operand_1 (
        .operands (read_data),
        .kind     (p_kind[5:3]),
        .half     (p_half[1]),
        .x        (x_in_1),
        .y        (y_in_1),
        .vector   (vector_1)
    );

    bfe_angle u_angle (
        .clk          (clk),
        .vector_write (vector_write),
        .vector_index (vector_index),
        .angle_last_0 (angle_last_0),
        .angle_last_1 (angle_last_1),
        .halves_write (halves_write),
        .halves_pair  (halves_pair),
        .angle_held_0 (angle_held_0),
        .angle_held_1 (angle_held_1),
        .select_0     (p_select[11:0]),
        .select_1     (p_select[23:12]),
        .z_0          (z_in_0),
        .z_1          (z_in_1)
    );

    bfe_cordic u_cordic_0 (
        .clk        (clk),
        .vector_in  (vector_0),
        .x_in       (x_in_0),
        .y_in       (y_in_0),
        .z_in       (z_in_0),
        .x_out      (x_out_0),
        .y_out      (y_out_0),
        .angle_last (angle_last_0),
        .angle_held (angle_held_0)
    );

    bfe_cordic u_cordic_1 (
        .clk        (clk),
        .vector_in  (vector_1),
        .x_in       (x_in_1),
        .y_in       (y_in_1),
        .z_in       (z_in_1),
        .x_out      (x_out_1),
        .y_out      (y_out_1),
        .angle_last (angle_last_1),
        .angle_held (angle_held_1)
    );

    bfe_writeback u_writeback (
        .x_0           (x_out_0),
        .y_0           (y_out_0),
        .x_1           (x_out_1),
        .y_1           (y_out_1),
        .valid         (w_valid),
        .kind          (w_kind),
        .half          (w_half),
        .address       (w_address),
        .write_address (wb_address),
        .write_re      (wb_re),
        .write_im      (wb_im),
        .write_data    (wb_data)
    );

    // ------------------------------------------------------------------------
    //  Off-diagonal test, sort and drain
    // ------------------------------------------------------------------------
    bfe_offdiag u_offdiag (
        .clk          (clk),
        .off_diagonal (off_diagonal),
        .threshold    (threshold_q),
        .below        (below)
    );

    bfe_tile_drain u_drain (
        .clk          (clk),
        .reset        (reset),
        .start        (done),
        .diagonal     (diagonal),
        .shift        (shift),
        .grant        (dr_grant_q),
        .read_data    (read_data[31:0]),
        .read_active  (drain_read),
        .read_address (drain_read_address),
        .dr_req       (dr_req),
        .dr_valid     (dr_valid),
        .dr_data      (dr_data),
        .dr_last      (dr_last)
    );

    // ------------------------------------------------------------------------
    //  Busy
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (first_beat) begin
            busy <= 1'b1;
        end else if (dr_last) begin
            busy <= 1'b0;
        end
    end

endmodule
