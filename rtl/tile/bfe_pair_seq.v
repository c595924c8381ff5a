// ----------------------------------------------------------------------------
//  bfe_pair_seq.v   Round ordering, micro-operation issue and scoreboard
// ----------------------------------------------------------------------------

module bfe_pair_seq (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire [2:0]   sweep_limit,
    input  wire         below,
    output reg          done,

    // read addresses of ports 0-3 for the next cycle
    output wire [19:0]  read_address,

    // pre-add stage, unit 1 in the upper half of each field
    output wire [5:0]   p_kind,
    output wire [1:0]   p_half,
    output wire [23:0]  p_select,

    // angle writes from the last CORDIC stage and the gain stage
    output wire [1:0]   vector_write,
    output wire [7:0]   vector_index,
    output wire         halves_write,
    output wire         halves_pair,

    // writeback stage
    output wire [1:0]   w_valid,
    output wire [5:0]   w_kind,
    output wire [1:0]   w_half,
    output wire [19:0]  w_address
);

    localparam [2:0] VEC1 = 3'd0;
    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    localparam [3:0] NONE  = 4'd15;
    localparam [3:0] LEFT2 = 4'd12;

    localparam [6:0] ROUND_LENGTH = 7'd70;
    localparam [6:0] SV_FIRST     = 7'd70;
    localparam [6:0] SV_END       = 7'd74;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] RUN    = 3'd1;
    localparam [2:0] TEST1  = 3'd2;
    localparam [2:0] TEST2  = 3'd3;
    localparam [2:0] DECIDE = 3'd4;

    // ------------------------------------------------------------------------
    //  Window of two decoded operations
    // ------------------------------------------------------------------------
    // Fields of a window entry, physical addresses already resolved.
    reg        w0_valid;
    reg [2:0]  w0_kind;
    reg        w0_half;
    reg [19:0] w0_address;
    reg [11:0] w0_select;
    reg [3:0]  w0_dest;
    reg [1:0]  w0_round;
    reg [6:0]  w0_index;

    reg        w1_valid;
    reg        w1_pair;
    reg [2:0]  w1_kind;
    reg        w1_half;
    reg [19:0] w1_address;
    reg [11:0] w1_select;
    reg [3:0]  w1_dest;
    reg [1:0]  w1_round;
    reg [6:0]  w1_index;

    reg [2:0]  state;
    reg        segment_sv;
    reg [2:0]  sweep;

    // ------------------------------------------------------------------------
    //  Fetch
    // ------------------------------------------------------------------------
    // Fetch A supplies the operation two places after w0, fetch B three; a
    // window load fetches the first two of a program instead.
    wire        load_round;
    wire        load_sv;
    wire        loading = load_round | load_sv;
    wire [6:0]  load_base = load_sv ? SV_FIRST : 7'd0;

    wire [7:0]  raw_a = loading ? {1'b0, load_base} : {1'b0, w0_index} + 8'd2;
    wire [7:0]  raw_b = raw_a + 8'd1;
    wire        sv_a = loading ? load_sv : segment_sv;

    wire        wrap_a  = ~sv_a & (raw_a >= {1'b0, ROUND_LENGTH});
    wire        wrap_b  = ~sv_a & (raw_b >= {1'b0, ROUND_LENGTH});
    wire [1:0]  base_round = loading ? 2'd0 : w0_round;
    wire        fetch_a_valid = sv_a ? (raw_a < {1'b0, SV_END}) : ~(wrap_a & (base_round == 2'd2));
    wire        fetch_b_valid = sv_a ? (raw_b < {1'b0, SV_END}) : ~(wrap_b & (base_round == 2'd2));
    wire [6:0]  index_a = wrap_a ? raw_a[6:0] - ROUND_LENGTH : raw_a[6:0];
    wire [6:0]  index_b = wrap_b ? raw_b[6:0] - ROUND_LENGTH : raw_b[6:0];
    wire [1:0]  round_a = wrap_a ? base_round + 2'd1 : base_round;
    wire [1:0]  round_b = wrap_b ? base_round + 2'd1 : base_round;

    wire [29:0] entry_a;
    wire [29:0] entry_b;

    bfe_program_rom u_rom_a (.index(index_a), .entry(entry_a));
    bfe_program_rom u_rom_b (.index(index_b), .entry(entry_b));

    wire [19:0] address_a;
    wire [19:0] address_b;

    bfe_role_map u_map_a (.fields(entry_a[29:18]), .round(round_a), .address(address_a));
    bfe_role_map u_map_b (.fields(entry_b[29:18]), .round(round_b), .address(address_b));

    // ------------------------------------------------------------------------
    //  Hazards
    // ------------------------------------------------------------------------
    reg  [31:0] pending_re;
    reg  [31:0] pending_im;
    reg  [15:0] angle_busy;

    wire w0_ready;
    wire w1_ready;

    bfe_hazard u_hazard_0 (
        .kind(w0_kind), .half(w0_half), .address(w0_address), .select(w0_select), .dest(w0_dest),
        .pending_re(pending_re), .pending_im(pending_im), .angle_busy(angle_busy), .clear(w0_ready));

    bfe_hazard u_hazard_1 (
        .kind(w1_kind), .half(w1_half), .address(w1_address), .select(w1_select), .dest(w1_dest),
        .pending_re(pending_re), .pending_im(pending_im), .angle_busy(angle_busy), .clear(w1_ready));

    wire running = (state == RUN);
    wire w0_tandem = (w0_kind == TVEC) | (w0_kind == TROT);
    wire issue_0 = running & w0_valid & w0_ready;
    wire issue_1 = issue_0 & w1_valid & w1_pair & w1_ready;

    // ------------------------------------------------------------------------
    //  Issue into the two units
    // ------------------------------------------------------------------------
    // A tandem operation takes both units: the second reads c and d and
    // rotates by theta_l + theta_r, i.e. the first angle's terms swapped.
    wire [1:0]  slot_valid = {issue_1 | (issue_0 & w0_tandem), issue_0};
    wire [2:0]  slot1_kind = w0_tandem ? w0_kind : w1_kind;
    wire        slot1_half = w0_tandem ? w0_half : w1_half;
    wire [9:0]  slot1_address = w0_tandem ? w0_address[19:10] : w1_address[9:0];
    wire [11:0] slot1_select = w0_tandem ? {w0_select[3:0], w0_select[11:8], NONE} : w1_select;
    wire [3:0]  slot1_dest = w0_tandem ? NONE : w1_dest;

    assign read_address = {slot1_address, w0_address[9:0]};

    // ------------------------------------------------------------------------
    //  Operation pipeline
    // ------------------------------------------------------------------------
    // Stage k holds the operations issued k + 1 cycles ago: 1 pre-add,
    // 2-8 CORDIC stages 1-7, 9 gain, 10 writeback.
    reg [1:0]  stage_valid [0:10];
    reg [5:0]  stage_kind  [0:10];
    reg [1:0]  stage_half  [0:10];
    reg [19:0] stage_address [0:10];
    reg [7:0]  stage_dest  [0:10];
    reg [23:0] p_select_r;
    reg [23:0] issue_select;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid[0] <= 2'b00;
        end else begin
            stage_valid[0] <= slot_valid;
        end
    end

    always @(posedge clk) begin
        stage_kind[0]    <= {slot1_kind, w0_kind};
        stage_half[0]    <= {slot1_half, w0_half};
        stage_address[0] <= {slot1_address, w0_address[9:0]};
        stage_dest[0]    <= {slot1_dest, w0_dest};
        issue_select     <= {slot1_select, w0_select};
        p_select_r       <= issue_select;
    end

    genvar k;

    generate
        for (k = 1; k < 11; k = k + 1) begin : g_stage
            always @(posedge clk) begin
                if (reset) begin
                    stage_valid[k] <= 2'b00;
                end else begin
                    stage_valid[k] <= stage_valid[k-1];
                end
            end

            always @(posedge clk) begin
                stage_kind[k]    <= stage_kind[k-1];
                stage_half[k]    <= stage_half[k-1];
                stage_address[k] <= stage_address[k-1];
                stage_dest[k]    <= stage_dest[k-1];
            end
        end
    endgenerate

    assign p_kind   = stage_kind[1];
    assign p_half   = stage_half[1];
    assign p_select = p_select_r;

    // vectoring angles are written from CORDIC stage 7, stage 8 here
    wire vector_0 = (stage_kind[8][2:0] == VEC1) | (stage_kind[8][2:0] == VEC2);
    wire vector_1 = (stage_kind[8][5:3] == VEC1) | (stage_kind[8][5:3] == VEC2);

    assign vector_write[0] = stage_valid[8][0] & vector_0 & (stage_dest[8][3:0] != NONE);
    assign vector_write[1] = stage_valid[8][1] & vector_1 & (stage_dest[8][7:4] != NONE);
    assign vector_index    = stage_dest[8];

    assign halves_write = stage_valid[9][0] & (stage_kind[9][2:0] == TVEC);
    assign halves_pair  = (stage_dest[9][3:0] == LEFT2);

    assign w_valid   = stage_valid[10];
    assign w_kind    = stage_kind[10];
    assign w_half    = stage_half[10];
    assign w_address = stage_address[10];

    // ------------------------------------------------------------------------
    //  Scoreboard
    // ------------------------------------------------------------------------
    // Data bits are set at issue and cleared as the operation enters
    // writeback; vectoring angles clear in CORDIC stage 5 and the halves in
    // stage 6, two cycles before their registers load, because a reader
    // fetches its angle two cycles after issue.
    wire [63:0] set_0;
    wire [63:0] set_1;
    wire [63:0] clear_0;
    wire [63:0] clear_1;

    bfe_write_mask u_set_0 (.valid(slot_valid[0]), .kind(w0_kind), .half(w0_half),
                            .address(w0_address[9:0]), .mask(set_0));
    bfe_write_mask u_set_1 (.valid(slot_valid[1]), .kind(slot1_kind), .half(slot1_half),
                            .address(slot1_address), .mask(set_1));
    bfe_write_mask u_clear_0 (.valid(stage_valid[9][0]), .kind(stage_kind[9][2:0]), .half(stage_half[9][0]),
                              .address(stage_address[9][9:0]), .mask(clear_0));
    bfe_write_mask u_clear_1 (.valid(stage_valid[9][1]), .kind(stage_kind[9][5:3]), .half(stage_half[9][1]),
                              .address(stage_address[9][19:10]), .mask(clear_1));

    wire [63:0] pending_next = ({pending_im, pending_re} & ~(clear_0 | clear_1)) | set_0 | set_1;

    // angle registers
    wire [15:0] angle_set_0;
    wire [15:0] angle_set_1;
    wire [15:0] angle_clear_0;
    wire [15:0] angle_clear_1;
    wire [15:0] halves_clear;

    wire vector_issue_0 = (w0_kind == VEC1) | (w0_kind == VEC2);
    wire vector_issue_1 = (slot1_kind == VEC1) | (slot1_kind == VEC2);
    wire halves_issue   = (w0_kind == TVEC);
    wire vector_late_0  = stage_valid[6][0] & ((stage_kind[6][2:0] == VEC1) | (stage_kind[6][2:0] == VEC2));
    wire vector_late_1  = stage_valid[6][1] & ((stage_kind[6][5:3] == VEC1) | (stage_kind[6][5:3] == VEC2));
    wire halves_late    = stage_valid[7][0] & (stage_kind[7][2:0] == TVEC);

    assign angle_set_0   = (slot_valid[0] & (vector_issue_0 | halves_issue)) ? (16'd1 << w0_dest) | (halves_issue ? (16'd2 << w0_dest) : 16'd0) : 16'd0;
    assign angle_set_1   = (slot_valid[1] & vector_issue_1) ? (16'd1 << slot1_dest) : 16'd0;
    assign angle_clear_0 = vector_late_0 ? (16'd1 << stage_dest[6][3:0]) : 16'd0;
    assign angle_clear_1 = vector_late_1 ? (16'd1 << stage_dest[6][7:4]) : 16'd0;
    assign halves_clear  = halves_late ? (16'd3 << stage_dest[7][3:0]) : 16'd0;

    // codes 14 and 15 name no register and never become busy
    wire [15:0] angle_next = ((angle_busy & ~(angle_clear_0 | angle_clear_1 | halves_clear))
                           | angle_set_0 | angle_set_1) & 16'h3FFF;

    wire a_clear   = (pending_re[15:0] == 16'd0) & (pending_im[15:0] == 16'd0);
    wire all_clear = (pending_re == 32'd0) & (pending_im == 32'd0);

    always @(posedge clk) begin
        if (reset) begin
            pending_re    <= 32'd0;
            pending_im    <= 32'd0;
            angle_busy    <= 16'd0;
        end else begin
            pending_re    <= pending_next[31:0];
            pending_im    <= pending_next[63:32];
            angle_busy    <= angle_next;
        end
    end

    // ------------------------------------------------------------------------
    //  Sweep control
    // ------------------------------------------------------------------------
    wire stream_end  = running & ~w0_valid;
    wire sweep_end   = stream_end & ~segment_sv;
    wire at_limit    = (sweep + 3'd1 == sweep_limit);

    assign load_round = ((state == IDLE) & start) | ((state == DECIDE) & ~below);
    assign load_sv    = (sweep_end & at_limit) | ((state == DECIDE) & below);

    always @(posedge clk) begin
        if (reset) begin
            state      <= IDLE;
            segment_sv <= 1'b0;
            sweep      <= 3'd0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= RUN;
                        segment_sv <= 1'b0;
                        sweep      <= 3'd0;
                    end
                end
                RUN: begin
                    if (sweep_end & at_limit) begin
                        segment_sv <= 1'b1;
                        sweep      <= sweep + 3'd1;
                    end else if (sweep_end & a_clear) begin
                        state <= TEST1;
                        sweep <= sweep + 3'd1;
                    end else if (stream_end & segment_sv & all_clear) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                TEST1: begin
                    state <= TEST2;
                end
                TEST2: begin
                    state <= DECIDE;
                end
                default: begin
                    state      <= RUN;
                    segment_sv <= below;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    //  Window update
    // ------------------------------------------------------------------------
    wire [1:0] taken = loading ? 2'd2 : {issue_1, issue_0 & ~issue_1};

    always @(posedge clk) begin
        if (reset) begin
            w0_valid <= 1'b0;
            w1_valid <= 1'b0;
        end else if (loading || taken == 2'd2) begin
            w0_valid <= fetch_a_valid;
            w1_valid <= fetch_b_valid;
        end else if (taken == 2'd1) begin
            w0_valid <= w1_valid;
            w1_valid <= fetch_a_valid;
        end
    end

    always @(posedge clk) begin
        if (loading || taken == 2'd2) begin
            w0_kind    <= entry_a[29:27];
            w0_half    <= entry_a[17];
            w0_address <= address_a;
            w0_select  <= entry_a[16:5];
            w0_dest    <= entry_a[4:1];
            w0_round   <= round_a;
            w0_index   <= index_a;
            w1_pair    <= entry_b[0];
            w1_kind    <= entry_b[29:27];
            w1_half    <= entry_b[17];
            w1_address <= address_b;
            w1_select  <= entry_b[16:5];
            w1_dest    <= entry_b[4:1];
            w1_round   <= round_b;
            w1_index   <= index_b;
        end else if (taken == 2'd1) begin
            w0_kind    <= w1_kind;
            w0_half    <= w1_half;
            w0_address <= w1_address;
            w0_select  <= w1_select;
            w0_dest    <= w1_dest;
            w0_round   <= w1_round;
            w0_index   <= w1_index;
            w1_pair    <= entry_a[0];
            w1_kind    <= entry_a[29:27];
            w1_half    <= entry_a[17];
            w1_address <= address_a;
            w1_select  <= entry_a[16:5];
            w1_dest    <= entry_a[4:1];
            w1_round   <= round_a;
            w1_index   <= index_a;
        end
    end

endmodule
