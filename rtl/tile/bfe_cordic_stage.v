// ----------------------------------------------------------------------------
//  bfe_cordic_stage.v   Two CORDIC micro-rotations and their register
// ----------------------------------------------------------------------------

module bfe_cordic_stage #(
    parameter integer SHIFT       = 0,
    parameter [17:0]  ATAN_FIRST  = 18'd0,
    parameter [17:0]  ATAN_SECOND = 18'd0,
    parameter integer QUADRANT    = 0
) (
    input  wire        clk,
    input  wire        vector_in,
    input  wire        up_in,
    input  wire [17:0] x_in,
    input  wire [17:0] y_in,
    input  wire [17:0] z_in,
    output reg         vector_out,
    output reg         up_out,
    output reg  [17:0] x_out,
    output reg  [17:0] y_out,
    output reg  [17:0] z_out,
    output wire [17:0] z_next
);

    // ------------------------------------------------------------------------
    //  Quadrant step
    // ------------------------------------------------------------------------
    // Negation by inversion is one LSB short; the reference model does the
    // same, so results stay bit-exact without an incrementer in this stage.
    wire [17:0] x_start;
    wire [17:0] y_start;
    wire [17:0] z_start;

    generate
        if (QUADRANT != 0) begin : g_quadrant
            wire turn_left  = vector_in ? (x_in[17] & y_in[17])  : (z_in[17:16] == 2'b01);
            wire turn_right = vector_in ? (x_in[17] & ~y_in[17]) : (z_in[17:16] == 2'b10);
            wire [17:0] z_vector = turn_left ? 18'h10000 : (turn_right ? 18'h30000 : 18'h00000);
            wire [17:0] z_rotate = {z_in[17], z_in[16] ^ (turn_left | turn_right), z_in[15:0]};

            assign x_start = turn_left ? ~y_in : (turn_right ? y_in : x_in);
            assign y_start = turn_left ? x_in : (turn_right ? ~x_in : y_in);
            assign z_start = vector_in ? z_vector : z_rotate;
        end else begin : g_pass
            assign x_start = x_in;
            assign y_start = y_in;
            assign z_start = z_in;
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  First micro-rotation
    // ------------------------------------------------------------------------
    // Each shifted term is rounded half up; the rounding bit enters the adder
    // as its carry, inverted together with the term when subtracting.
    wire [17:0] x_scaled_a = $signed(x_start) >>> SHIFT;
    wire [17:0] y_scaled_a = $signed(y_start) >>> SHIFT;
    wire        x_round_a;
    wire        y_round_a;

    generate
        if (SHIFT == 0) begin : g_exact
            assign x_round_a = 1'b0;
            assign y_round_a = 1'b0;
        end else begin : g_round
            assign x_round_a = x_start[SHIFT-1];
            assign y_round_a = y_start[SHIFT-1];
        end
    endgenerate

    // The direction arrives registered from the stage before.  The quadrant
    // step changes neither the sign of y nor that of z, so up_in still holds.
    wire        up_a    = up_in;
    wire        lower_a = up_a ^ vector_in;
    wire [17:0] x_a = x_start + (up_a ? ~y_scaled_a : y_scaled_a) + {17'd0, up_a ^ y_round_a};
    wire [17:0] y_a = y_start + (up_a ? x_scaled_a : ~x_scaled_a) + {17'd0, ~up_a ^ x_round_a};
    wire [17:0] z_a = z_start + (lower_a ? ~ATAN_FIRST : ATAN_FIRST) + {17'd0, lower_a};

    // ------------------------------------------------------------------------
    //  Second micro-rotation
    // ------------------------------------------------------------------------
    wire [17:0] x_scaled_b = $signed(x_a) >>> (SHIFT + 1);
    wire [17:0] y_scaled_b = $signed(y_a) >>> (SHIFT + 1);
    wire        up_b    = vector_in ? y_a[17] : ~z_a[17];
    wire        lower_b = up_b ^ vector_in;
    wire [17:0] x_b = x_a + (up_b ? ~y_scaled_b : y_scaled_b) + {17'd0, up_b ^ y_a[SHIFT]};
    wire [17:0] y_b = y_a + (up_b ? x_scaled_b : ~x_scaled_b) + {17'd0, ~up_b ^ x_a[SHIFT]};
    wire [17:0] z_b = z_a + (lower_b ? ~ATAN_SECOND : ATAN_SECOND) + {17'd0, lower_b};

    assign z_next = z_b;

    always @(posedge clk) begin
        vector_out <= vector_in;
        up_out     <= vector_in ? y_b[17] : ~z_b[17];
        x_out      <= x_b;
        y_out      <= y_b;
        z_out      <= z_b;
    end

endmodule
