// ----------------------------------------------------------------------------
//  bfe_operand.v   CORDIC input formatting and tandem pre-add
// ----------------------------------------------------------------------------

module bfe_operand #(
    parameter integer SECOND = 0
) (
    input  wire [127:0] operands,
    input  wire [2:0]   kind,
    input  wire         half,
    output wire [17:0]  x,
    output wire [17:0]  y,
    output wire         vector
);

    localparam [2:0] VEC1 = 3'd0;
    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] ROTC = 3'd2;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    // ------------------------------------------------------------------------
    //  Operand halves
    // ------------------------------------------------------------------------
    wire [31:0] first  = (SECOND != 0) ? operands[95:64]  : operands[31:0];
    wire [31:0] second = (SECOND != 0) ? operands[127:96] : operands[63:32];
    wire [15:0] first_half  = half ? first[31:16]  : first[15:0];
    wire [15:0] second_half = half ? second[31:16] : second[15:0];

    wire [15:0] a = half ? operands[31:16]  : operands[15:0];
    wire [15:0] b = half ? operands[63:48]  : operands[47:32];
    wire [15:0] c = half ? operands[95:80]  : operands[79:64];
    wire [15:0] d = half ? operands[127:112] : operands[111:96];

    // ------------------------------------------------------------------------
    //  Single operations
    // ------------------------------------------------------------------------
    // Q1.15 enters the Q2.16 datapath shifted left by one guard bit.
    wire        complex_element = (kind == VEC1) | (kind == ROTC);
    wire [15:0] x_single = complex_element ? first[15:0]  : first_half;
    wire [15:0] y_single = complex_element ? first[31:16] : second_half;

    // ------------------------------------------------------------------------
    //  Tandem operations
    // ------------------------------------------------------------------------
    // The sums are taken as Q2.16, which halves them exactly.
    wire [17:0] a_wide = {{2{a[15]}}, a};
    wire [17:0] b_wide = {{2{b[15]}}, b};
    wire [17:0] c_wide = {{2{c[15]}}, c};
    wire [17:0] d_wide = {{2{d[15]}}, d};
    wire [17:0] x_tandem = (SECOND != 0) ? a_wide - d_wide : a_wide + d_wide;
    wire [17:0] y_tandem = (SECOND != 0) ? b_wide + c_wide : b_wide - c_wide;

    wire tandem = (kind == TVEC) | (kind == TROT);

    assign x = tandem ? x_tandem : {x_single[15], x_single, 1'b0};
    assign y = tandem ? y_tandem : {y_single[15], y_single, 1'b0};
    assign vector = (kind == VEC1) | (kind == VEC2) | (kind == TVEC);

endmodule
