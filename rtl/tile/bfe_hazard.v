// ----------------------------------------------------------------------------
//  bfe_hazard.v   Scoreboard check of one window operation
// ----------------------------------------------------------------------------

module bfe_hazard (
    input  wire [2:0]  kind,
    input  wire        half,
    input  wire [19:0] address,
    input  wire [11:0] select,
    input  wire [3:0]  dest,
    input  wire [31:0] pending_re,
    input  wire [31:0] pending_im,
    input  wire [15:0] angle_busy,
    output wire        clear
);

    localparam [2:0] VEC1 = 3'd0;
    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] ROTC = 3'd2;
    localparam [2:0] ROTR = 3'd3;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    // halves read or written, and how many elements
    wire both    = (kind == VEC1) | (kind == ROTC) | (kind == VEC2) | (kind == TVEC);
    wire use_re  = both | ~half;
    wire use_im  = both | half;
    wire use_two = (kind == VEC2) | (kind == ROTR) | (kind == TVEC) | (kind == TROT);
    wire use_all = (kind == TVEC) | (kind == TROT);

    wire busy_a = (use_re & pending_re[address[4:0]])   | (use_im & pending_im[address[4:0]]);
    wire busy_b = (use_re & pending_re[address[9:5]])   | (use_im & pending_im[address[9:5]]);
    wire busy_c = (use_re & pending_re[address[14:10]]) | (use_im & pending_im[address[14:10]]);
    wire busy_d = (use_re & pending_re[address[19:15]]) | (use_im & pending_im[address[19:15]]);

    wire data_busy = busy_a | (use_two & busy_b) | (use_all & (busy_c | busy_d));

    // angles read, and the angles written (tvec writes theta_l and theta_r)
    wire angle_wait = angle_busy[select[11:8]] | angle_busy[select[7:4]] | angle_busy[select[3:0]]
                    | angle_busy[dest] | ((kind == TVEC) & angle_busy[dest + 4'd1]);

    assign clear = ~data_busy & ~angle_wait;

endmodule
