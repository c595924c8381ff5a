// ----------------------------------------------------------------------------
//  bfe_round.v   Halve a biased sum and saturate to Q1.15
// ----------------------------------------------------------------------------

module bfe_round (
    // v + 1 for a Q2.16 value v or a sum of two, bit 0 drops out
    // verilator lint_off UNUSEDSIGNAL
    input  wire [19:0] biased,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0] result
);

    wire [18:0] halved  = biased[19:1];
    wire        too_big = ~halved[18] & (halved[17:15] != 3'b000);
    wire        too_low = halved[18] & (halved[17:15] != 3'b111);

    assign result = too_big ? 16'h7FFF : (too_low ? 16'h8000 : halved[15:0]);

endmodule
