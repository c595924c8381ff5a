// ----------------------------------------------------------------------------
//  bfe_write_mask.v   Register halves written by one unit's operation
// ----------------------------------------------------------------------------

module bfe_write_mask (
    input  wire        valid,
    input  wire [2:0]  kind,
    input  wire        half,
    input  wire [9:0]  address,
    output wire [63:0] mask
);

    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] ROTR = 3'd3;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    wire whole  = (kind != ROTR) & (kind != TROT);
    wire second = (kind == VEC2) | (kind == ROTR) | (kind == TVEC) | (kind == TROT);
    wire on_re  = valid & (whole | ~half);
    wire on_im  = valid & (whole | half);

    wire [31:0] first_one  = 32'd1 << address[4:0];
    wire [31:0] second_one = second ? (32'd1 << address[9:5]) : 32'd0;
    wire [31:0] touched    = first_one | second_one;

    assign mask = {{32{on_im}} & touched, {32{on_re}} & touched};

endmodule
