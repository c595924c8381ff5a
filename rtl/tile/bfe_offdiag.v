// ----------------------------------------------------------------------------
//  bfe_offdiag.v   Off-diagonal magnitudes against the threshold
// ----------------------------------------------------------------------------

module bfe_offdiag (
    input  wire         clk,
    input  wire [383:0] off_diagonal,
    input  wire [15:0]  threshold,
    output reg          below
);

    // |v| < T is tested as -T < v < T, so no magnitudes are formed
    wire [17:0] upper = {2'b00, threshold};
    wire [17:0] lower = 18'd0 - upper;

    reg [23:0] in_range;

    genvar k;

    generate
        for (k = 0; k < 24; k = k + 1) begin : g_half
            wire [17:0] value = {{2{off_diagonal[16*k+15]}}, off_diagonal[16*k+15:16*k]};

            always @(posedge clk) begin
                in_range[k] <= ($signed(value) < $signed(upper)) && ($signed(value) > $signed(lower));
            end
        end
    endgenerate

    always @(posedge clk) begin
        below <= &in_range;
    end

endmodule
