// ----------------------------------------------------------------------------
//  bfe_cordic.v   Pipelined CORDIC unit with gain correction
// ----------------------------------------------------------------------------

module bfe_cordic (
    input  wire        clk,
    input  wire        vector_in,
    input  wire [17:0] x_in,
    input  wire [17:0] y_in,
    input  wire [17:0] z_in,
    output reg  [17:0] x_out,
    output reg  [17:0] y_out,
    output wire [17:0] angle_last,
    output wire [17:0] angle_held
);

    // ------------------------------------------------------------------------
    //  Input register
    // ------------------------------------------------------------------------
    reg        vector_0;
    reg        up_0;
    reg [17:0] x_0;
    reg [17:0] y_0;
    reg [17:0] z_0;

    always @(posedge clk) begin
        vector_0 <= vector_in;
        up_0     <= vector_in ? y_in[17] : ~z_in[17];
        x_0      <= x_in;
        y_0      <= y_in;
        z_0      <= z_in;
    end

    // ------------------------------------------------------------------------
    //  Micro-rotation stages
    // ------------------------------------------------------------------------
    // atan(2^-i) in units of 2^-18 of a full circle
    wire        vector_s [0:6];
    wire        up_s [0:6];
    wire [17:0] x_s [0:7];
    wire [17:0] y_s [0:7];
    wire [17:0] z_s [0:7];
    wire [17:0] z_n [1:7];

    assign vector_s[0] = vector_0;
    assign up_s[0]     = up_0;
    assign x_s[0]      = x_0;
    assign y_s[0]      = y_0;
    assign z_s[0]      = z_0;

    bfe_cordic_stage #(.SHIFT(0),  .ATAN_FIRST(18'd32768), .ATAN_SECOND(18'd19344), .QUADRANT(1)) u_stage_1 (
        .clk(clk), .vector_in(vector_s[0]), .up_in(up_s[0]), .x_in(x_s[0]), .y_in(y_s[0]), .z_in(z_s[0]),
        .vector_out(vector_s[1]), .up_out(up_s[1]), .x_out(x_s[1]), .y_out(y_s[1]), .z_out(z_s[1]), .z_next(z_n[1]));

    bfe_cordic_stage #(.SHIFT(2),  .ATAN_FIRST(18'd10221), .ATAN_SECOND(18'd5188)) u_stage_2 (
        .clk(clk), .vector_in(vector_s[1]), .up_in(up_s[1]), .x_in(x_s[1]), .y_in(y_s[1]), .z_in(z_s[1]),
        .vector_out(vector_s[2]), .up_out(up_s[2]), .x_out(x_s[2]), .y_out(y_s[2]), .z_out(z_s[2]), .z_next(z_n[2]));

    bfe_cordic_stage #(.SHIFT(4),  .ATAN_FIRST(18'd2604),  .ATAN_SECOND(18'd1303)) u_stage_3 (
        .clk(clk), .vector_in(vector_s[2]), .up_in(up_s[2]), .x_in(x_s[2]), .y_in(y_s[2]), .z_in(z_s[2]),
        .vector_out(vector_s[3]), .up_out(up_s[3]), .x_out(x_s[3]), .y_out(y_s[3]), .z_out(z_s[3]), .z_next(z_n[3]));

    bfe_cordic_stage #(.SHIFT(6),  .ATAN_FIRST(18'd652),   .ATAN_SECOND(18'd326)) u_stage_4 (
        .clk(clk), .vector_in(vector_s[3]), .up_in(up_s[3]), .x_in(x_s[3]), .y_in(y_s[3]), .z_in(z_s[3]),
        .vector_out(vector_s[4]), .up_out(up_s[4]), .x_out(x_s[4]), .y_out(y_s[4]), .z_out(z_s[4]), .z_next(z_n[4]));

    bfe_cordic_stage #(.SHIFT(8),  .ATAN_FIRST(18'd163),   .ATAN_SECOND(18'd81)) u_stage_5 (
        .clk(clk), .vector_in(vector_s[4]), .up_in(up_s[4]), .x_in(x_s[4]), .y_in(y_s[4]), .z_in(z_s[4]),
        .vector_out(vector_s[5]), .up_out(up_s[5]), .x_out(x_s[5]), .y_out(y_s[5]), .z_out(z_s[5]), .z_next(z_n[5]));

    bfe_cordic_stage #(.SHIFT(10), .ATAN_FIRST(18'd41),    .ATAN_SECOND(18'd20)) u_stage_6 (
        .clk(clk), .vector_in(vector_s[5]), .up_in(up_s[5]), .x_in(x_s[5]), .y_in(y_s[5]), .z_in(z_s[5]),
        .vector_out(vector_s[6]), .up_out(up_s[6]), .x_out(x_s[6]), .y_out(y_s[6]), .z_out(z_s[6]), .z_next(z_n[6]));

    // the last stage's mode and direction outputs have no reader
    // verilator lint_off PINCONNECTEMPTY
    bfe_cordic_stage #(.SHIFT(12), .ATAN_FIRST(18'd10),    .ATAN_SECOND(18'd5)) u_stage_7 (
        .clk(clk), .vector_in(vector_s[6]), .up_in(up_s[6]), .x_in(x_s[6]), .y_in(y_s[6]), .z_in(z_s[6]),
        .vector_out(), .up_out(), .x_out(x_s[7]), .y_out(y_s[7]), .z_out(z_s[7]), .z_next(z_n[7]));
    // verilator lint_on PINCONNECTEMPTY

    // vectoring angles leave from the last stage before its register
    assign angle_last = z_n[7];
    assign angle_held = z_s[7];

    // ------------------------------------------------------------------------
    //  Gain correction
    // ------------------------------------------------------------------------
    // 39797 / 2^16 = 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16
    wire [34:0] x_wide = {{17{x_s[7][17]}}, x_s[7]};
    wire [34:0] y_wide = {{17{y_s[7][17]}}, y_s[7]};
    // verilator lint_off UNUSEDSIGNAL
    wire [34:0] x_product = (x_wide << 15) + (x_wide << 13) - (x_wide << 10) - (x_wide << 7)
                          - (x_wide << 4) + (x_wide << 2) + x_wide + 35'd32768;
    wire [34:0] y_product = (y_wide << 15) + (y_wide << 13) - (y_wide << 10) - (y_wide << 7)
                          - (y_wide << 4) + (y_wide << 2) + y_wide + 35'd32768;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        x_out <= x_product[33:16];
        y_out <= y_product[33:16];
    end

endmodule
