// ----------------------------------------------------------------------------
//  bfe_angle.v   Angle registers, halving and rotation angle sums
// ----------------------------------------------------------------------------

module bfe_angle (
    input  wire        clk,

    // vectoring results, one per unit, from the last CORDIC stage
    input  wire [1:0]  vector_write,
    input  wire [7:0]  vector_index,
    input  wire [17:0] angle_last_0,
    input  wire [17:0] angle_last_1,

    // tandem vectoring results, one cycle later
    input  wire        halves_write,
    input  wire        halves_pair,
    input  wire [17:0] angle_held_0,
    input  wire [17:0] angle_held_1,

    // selections of the operations in the pre-add stage, X + W - Y
    input  wire [11:0] select_0,
    input  wire [11:0] select_1,
    output wire [17:0] z_0,
    output wire [17:0] z_1
);

    // registers 0-6 belong to pair (p, q), 7-13 to pair (r, s), in the order
    // theta_a, theta_c, phi, theta_b, theta_d, theta_l, theta_r
    localparam [3:0] B_1    = 4'd3;
    localparam [3:0] LEFT_1 = 4'd5;
    localparam [3:0] R_1    = 4'd6;
    localparam [3:0] B_2    = 4'd10;
    localparam [3:0] LEFT_2 = 4'd12;
    localparam [3:0] R_2    = 4'd13;

    wire [18*16-1:0] angles;

    assign angles[18*16-1:18*14] = 36'd0;

    // ------------------------------------------------------------------------
    //  Halving
    // ------------------------------------------------------------------------
    // The sum is formed in 19 bits so that it cannot wrap before the shift.
    // verilator lint_off UNUSEDSIGNAL
    wire [18:0] sum     = {angle_held_0[17], angle_held_0} + {angle_held_1[17], angle_held_1};
    // verilator lint_on UNUSEDSIGNAL
    wire [17:0] right   = sum[18:1];
    wire [17:0] left    = right - angle_held_0;
    wire [3:0]  left_at = halves_pair ? LEFT_2 : LEFT_1;

    // ------------------------------------------------------------------------
    //  Registers
    // ------------------------------------------------------------------------
    genvar k;

    generate
        for (k = 0; k < 14; k = k + 1) begin : g_angle
            localparam [3:0] INDEX = k;

            reg [17:0] value;

            always @(posedge clk) begin
                if (vector_write[0] && vector_index[3:0] == INDEX) begin
                    value <= angle_last_0;
                end
                if (vector_write[1] && vector_index[7:4] == INDEX) begin
                    value <= angle_last_1;
                end
                if (halves_write && left_at == INDEX) begin
                    value <= left;
                end
                if (halves_write && left_at + 4'd1 == INDEX) begin
                    value <= right;
                end
            end

            assign angles[18*k+17:18*k] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Rotation angles
    // ------------------------------------------------------------------------
    // X may name any register, and codes 14 and 15 read zero.  W only ever
    // names theta_b or theta_r and Y theta_b or theta_l, so their
    // multiplexers decode four codes and read zero otherwise.
    wire [17:0] theta_b_1 = angles[18*B_1+:18];
    wire [17:0] theta_b_2 = angles[18*B_2+:18];
    wire [17:0] theta_l_1 = angles[18*LEFT_1+:18];
    wire [17:0] theta_l_2 = angles[18*LEFT_2+:18];
    wire [17:0] theta_r_1 = angles[18*R_1+:18];
    wire [17:0] theta_r_2 = angles[18*R_2+:18];

    wire [17:0] x_0 = angles[18*select_0[11:8] +: 18];
    wire [17:0] x_1 = angles[18*select_1[11:8] +: 18];

    wire [17:0] w_0 = ({18{select_0[7:4] == B_1}} & theta_b_1) | ({18{select_0[7:4] == B_2}} & theta_b_2)
                    | ({18{select_0[7:4] == R_1}} & theta_r_1) | ({18{select_0[7:4] == R_2}} & theta_r_2);
    wire [17:0] w_1 = ({18{select_1[7:4] == B_1}} & theta_b_1) | ({18{select_1[7:4] == B_2}} & theta_b_2)
                    | ({18{select_1[7:4] == R_1}} & theta_r_1) | ({18{select_1[7:4] == R_2}} & theta_r_2);
    wire [17:0] y_0 = ({18{select_0[3:0] == B_1}} & theta_b_1) | ({18{select_0[3:0] == B_2}} & theta_b_2)
                    | ({18{select_0[3:0] == LEFT_1}} & theta_l_1) | ({18{select_0[3:0] == LEFT_2}} & theta_l_2);
    wire [17:0] y_1 = ({18{select_1[3:0] == B_1}} & theta_b_1) | ({18{select_1[3:0] == B_2}} & theta_b_2)
                    | ({18{select_1[3:0] == LEFT_1}} & theta_l_1) | ({18{select_1[3:0] == LEFT_2}} & theta_l_2);

    assign z_0 = x_0 + w_0 - y_0;
    assign z_1 = x_1 + w_1 - y_1;

endmodule
