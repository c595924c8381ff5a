// ----------------------------------------------------------------------------
//  bfe_writeback.v   Post-add, rounding and saturation to Q1.15
// ----------------------------------------------------------------------------

module bfe_writeback (
    // gain-corrected unit outputs, Q2.16
    input  wire [17:0]  x_0,
    input  wire [17:0]  y_0,
    input  wire [17:0]  x_1,
    input  wire [17:0]  y_1,

    // operation in the writeback stage, per unit
    input  wire [1:0]   valid,
    input  wire [5:0]   kind,
    input  wire [1:0]   half,
    input  wire [19:0]  address,

    // write ports 0-3
    output wire [19:0]  write_address,
    output wire [3:0]   write_re,
    output wire [3:0]   write_im,
    output wire [127:0] write_data
);

    localparam [2:0] VEC1 = 3'd0;
    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] ROTC = 3'd2;
    localparam [2:0] ROTR = 3'd3;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    wire [2:0] kind_0 = kind[2:0];
    wire [2:0] kind_1 = kind[5:3];

    wire tandem = valid[0] & ((kind_0 == TVEC) | (kind_0 == TROT));
    wire tvec   = valid[0] & (kind_0 == TVEC);

    // ------------------------------------------------------------------------
    //  Post-add and rounding
    // ------------------------------------------------------------------------
    // A tandem operation recombines its two rotated halves: a = P1 + Q1,
    // b = P2 + Q2, c = Q2 - P2, d = P1 - Q1.  The rounding constant of
    // (v + 1) >> 1 joins the same addition, with a subtrahend entering
    // inverted and the constant raised to 2.
    wire [19:0] x_0_wide = {{2{x_0[17]}}, x_0};
    wire [19:0] y_0_wide = {{2{y_0[17]}}, y_0};
    wire [19:0] x_1_wide = {{2{x_1[17]}}, x_1};
    wire [19:0] y_1_wide = {{2{y_1[17]}}, y_1};

    wire [19:0] sum_0 = x_0_wide + (tandem ? x_1_wide : 20'd0) + 20'd1;
    wire [19:0] sum_1 = y_0_wide + (tandem ? y_1_wide : 20'd0) + 20'd1;
    wire [19:0] sum_2 = (tandem ? y_1_wide : x_1_wide) + (tandem ? ~y_0_wide : 20'd0) + (tandem ? 20'd2 : 20'd1);
    wire [19:0] sum_3 = (tandem ? x_0_wide : y_1_wide) + (tandem ? ~x_1_wide : 20'd0) + (tandem ? 20'd2 : 20'd1);

    wire [15:0] result_0;
    wire [15:0] result_1;
    wire [15:0] result_2;
    wire [15:0] result_3;

    bfe_round u_round_0 (.biased(sum_0), .result(result_0));
    bfe_round u_round_1 (.biased(sum_1), .result(result_1));
    bfe_round u_round_2 (.biased(sum_2), .result(result_2));
    bfe_round u_round_3 (.biased(sum_3), .result(result_3));

    // ------------------------------------------------------------------------
    //  Port data
    // ------------------------------------------------------------------------
    // Vectoring writes its magnitude as a real value; the second element of
    // vec2 and the off-diagonal pair of tvec are cleared.
    wire complex_0 = (kind_0 == ROTC);
    wire complex_1 = (kind_1 == ROTC);
    wire real_0    = (kind_0 == VEC1) | (kind_0 == VEC2) | (kind_0 == TVEC);
    wire real_1    = (kind_1 == VEC1) | (kind_1 == VEC2) | (kind_1 == TVEC);
    wire clear_1   = (kind_0 == VEC2) | (kind_0 == TVEC);
    wire clear_2   = tvec;
    wire clear_3   = tvec ? 1'b0 : (kind_1 == VEC2);

    wire [15:0] re_0 = result_0;
    wire [15:0] im_0 = complex_0 ? result_1 : (real_0 ? 16'd0 : result_0);
    wire [15:0] re_1 = clear_1 ? 16'd0 : result_1;
    wire [15:0] im_1 = clear_1 ? 16'd0 : result_1;
    wire [15:0] re_2 = clear_2 ? 16'd0 : result_2;
    wire [15:0] im_2 = clear_2 ? 16'd0 : (complex_1 ? result_3 : (real_1 ? 16'd0 : result_2));
    wire [15:0] re_3 = clear_3 ? 16'd0 : result_3;
    wire [15:0] im_3 = (clear_3 | tvec) ? 16'd0 : result_3;

    assign write_data = {im_3, re_3, im_2, re_2, im_1, re_1, im_0, re_0};
    assign write_address = address;

    // ------------------------------------------------------------------------
    //  Half enables
    // ------------------------------------------------------------------------
    wire second_0 = (kind_0 == VEC2) | (kind_0 == ROTR) | tandem;
    wire second_1 = (kind_1 == VEC2) | (kind_1 == ROTR) | tandem;
    wire whole_0  = (kind_0 != ROTR) & (kind_0 != TROT);
    wire whole_1  = (kind_1 != ROTR) & (kind_1 != TROT);

    wire [3:0] port_on = {valid[1] & second_1, valid[1], valid[0] & second_0, valid[0]};
    wire [3:0] re_on   = {whole_1 | ~half[1], whole_1 | ~half[1], whole_0 | ~half[0], whole_0 | ~half[0]};
    wire [3:0] im_on   = {whole_1 | half[1], whole_1 | half[1], whole_0 | half[0], whole_0 | half[0]};

    assign write_re = port_on & re_on;
    assign write_im = port_on & im_on;

endmodule
