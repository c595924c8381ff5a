// ----------------------------------------------------------------------------
//  bfe_program_rom.v   Micro-operations of one round and of the singular values
// ----------------------------------------------------------------------------

module bfe_program_rom (
    input  wire [6:0]  index,
    output reg  [29:0] entry
);

    // operation kinds
    localparam [2:0] VEC1 = 3'd0;
    localparam [2:0] VEC2 = 3'd1;
    localparam [2:0] ROTC = 3'd2;
    localparam [2:0] ROTR = 3'd3;
    localparam [2:0] TVEC = 3'd4;
    localparam [2:0] TROT = 3'd5;

    // matrix, row and column roles (V rows are literal)
    localparam       MAT_A = 1'b0;
    localparam       MAT_V = 1'b1;
    localparam [1:0] P     = 2'd0;
    localparam [1:0] Q     = 2'd1;
    localparam [1:0] R     = 2'd2;
    localparam [1:0] S     = 2'd3;
    localparam [1:0] ROW0  = 2'd0;
    localparam [1:0] ROW1  = 2'd1;
    localparam [1:0] ROW2  = 2'd2;
    localparam [1:0] ROW3  = 2'd3;
    localparam       RE    = 1'b0;
    localparam       IM    = 1'b1;

    // angle registers
    localparam [3:0] A1   = 4'd0;
    localparam [3:0] C1   = 4'd1;
    localparam [3:0] F1   = 4'd2;
    localparam [3:0] B1   = 4'd3;
    localparam [3:0] D1   = 4'd4;
    localparam [3:0] L1   = 4'd5;
    localparam [3:0] R1   = 4'd6;
    localparam [3:0] A2   = 4'd7;
    localparam [3:0] C2   = 4'd8;
    localparam [3:0] F2   = 4'd9;
    localparam [3:0] B2   = 4'd10;
    localparam [3:0] D2   = 4'd11;
    localparam [3:0] L2   = 4'd12;
    localparam [3:0] R2   = 4'd13;
    localparam [3:0] NONE = 4'd15;

    // issue beside the previous operation
    localparam       SOLO = 1'b0;
    localparam       PAIR = 1'b1;

    // ------------------------------------------------------------------------
    //  Table
    // ------------------------------------------------------------------------
    // Fields: kind, matrix, row 1, row 2, column 1, column 2, half,
    // angle X + W - Y, angle written, pairing.  Single operations use
    // (row 1, column 1) and (row 2, column 2); tandem operations the 2x2 block.
    // Entries 0-69 are one round, 70-73 the singular values.
    always @(*) begin
        case (index)
            7'd0  : entry = {VEC1, MAT_A, P   , P   , P, P, RE, NONE, NONE, NONE, A1  , SOLO};
            7'd1  : entry = {VEC1, MAT_A, Q   , Q   , P, P, RE, NONE, NONE, NONE, C1  , PAIR};
            7'd2  : entry = {VEC1, MAT_A, R   , R   , R, R, RE, NONE, NONE, NONE, A2  , PAIR};
            7'd3  : entry = {VEC1, MAT_A, S   , S   , R, R, RE, NONE, NONE, NONE, C2  , PAIR};
            7'd4  : entry = {ROTC, MAT_A, P   , P   , Q, Q, RE, A1  , NONE, NONE, NONE, PAIR};
            7'd5  : entry = {ROTC, MAT_A, Q   , Q   , Q, Q, RE, C1  , NONE, NONE, NONE, PAIR};
            7'd6  : entry = {ROTC, MAT_A, R   , R   , S, S, RE, A2  , NONE, NONE, NONE, PAIR};
            7'd7  : entry = {ROTC, MAT_A, S   , S   , S, S, RE, C2  , NONE, NONE, NONE, PAIR};
            7'd8  : entry = {ROTC, MAT_A, R   , R   , P, P, RE, A2  , NONE, NONE, NONE, PAIR};
            7'd9  : entry = {ROTC, MAT_A, S   , S   , P, P, RE, C2  , NONE, NONE, NONE, PAIR};
            7'd10 : entry = {VEC2, MAT_A, P   , Q   , P, P, RE, NONE, NONE, NONE, F1  , PAIR};
            7'd11 : entry = {ROTC, MAT_A, R   , R   , Q, Q, RE, A2  , NONE, NONE, NONE, PAIR};
            7'd12 : entry = {VEC2, MAT_A, R   , S   , R, R, RE, NONE, NONE, NONE, F2  , PAIR};
            7'd13 : entry = {ROTC, MAT_A, S   , S   , Q, Q, RE, C2  , NONE, NONE, NONE, PAIR};
            7'd14 : entry = {ROTC, MAT_A, P   , P   , R, R, RE, A1  , NONE, NONE, NONE, PAIR};
            7'd15 : entry = {ROTC, MAT_A, Q   , Q   , R, R, RE, C1  , NONE, NONE, NONE, PAIR};
            7'd16 : entry = {ROTC, MAT_A, P   , P   , S, S, RE, A1  , NONE, NONE, NONE, PAIR};
            7'd17 : entry = {ROTC, MAT_A, Q   , Q   , S, S, RE, C1  , NONE, NONE, NONE, PAIR};
            7'd18 : entry = {ROTR, MAT_A, P   , Q   , Q, Q, RE, F1  , NONE, NONE, NONE, PAIR};
            7'd19 : entry = {ROTR, MAT_A, P   , Q   , Q, Q, IM, F1  , NONE, NONE, NONE, PAIR};
            7'd20 : entry = {ROTR, MAT_A, R   , S   , S, S, RE, F2  , NONE, NONE, NONE, PAIR};
            7'd21 : entry = {ROTR, MAT_A, R   , S   , S, S, IM, F2  , NONE, NONE, NONE, PAIR};
            7'd22 : entry = {ROTR, MAT_A, R   , S   , P, P, RE, F2  , NONE, NONE, NONE, PAIR};
            7'd23 : entry = {ROTR, MAT_A, R   , S   , P, P, IM, F2  , NONE, NONE, NONE, PAIR};
            7'd24 : entry = {ROTR, MAT_A, R   , S   , Q, Q, RE, F2  , NONE, NONE, NONE, PAIR};
            7'd25 : entry = {ROTR, MAT_A, R   , S   , Q, Q, IM, F2  , NONE, NONE, NONE, PAIR};
            7'd26 : entry = {ROTR, MAT_A, P   , Q   , R, R, RE, F1  , NONE, NONE, NONE, PAIR};
            7'd27 : entry = {ROTR, MAT_A, P   , Q   , R, R, IM, F1  , NONE, NONE, NONE, PAIR};
            7'd28 : entry = {ROTR, MAT_A, P   , Q   , S, S, RE, F1  , NONE, NONE, NONE, PAIR};
            7'd29 : entry = {ROTR, MAT_A, P   , Q   , S, S, IM, F1  , NONE, NONE, NONE, PAIR};
            7'd30 : entry = {VEC1, MAT_A, P   , P   , Q, Q, RE, NONE, NONE, NONE, B1  , PAIR};
            7'd31 : entry = {VEC1, MAT_A, Q   , Q   , Q, Q, RE, NONE, NONE, NONE, D1  , PAIR};
            7'd32 : entry = {VEC1, MAT_A, R   , R   , S, S, RE, NONE, NONE, NONE, B2  , PAIR};
            7'd33 : entry = {VEC1, MAT_A, S   , S   , S, S, RE, NONE, NONE, NONE, D2  , PAIR};
            7'd34 : entry = {ROTC, MAT_A, R   , R   , Q, Q, RE, B1  , NONE, NONE, NONE, PAIR};
            7'd35 : entry = {ROTC, MAT_A, Q   , Q   , R, R, RE, D1  , NONE, B1  , NONE, PAIR};
            7'd36 : entry = {ROTC, MAT_A, S   , S   , P, P, RE, D2  , NONE, B2  , NONE, PAIR};
            7'd37 : entry = {ROTC, MAT_A, S   , S   , Q, Q, RE, D2  , B1  , B2  , NONE, PAIR};
            7'd38 : entry = {ROTC, MAT_A, Q   , Q   , S, S, RE, D1  , B2  , B1  , NONE, PAIR};
            7'd39 : entry = {ROTC, MAT_A, P   , P   , S, S, RE, B2  , NONE, NONE, NONE, PAIR};
            7'd40 : entry = {TVEC, MAT_A, P   , Q   , P, Q, RE, NONE, NONE, NONE, L1  , SOLO};
            7'd41 : entry = {TVEC, MAT_A, R   , S   , R, S, RE, NONE, NONE, NONE, L2  , SOLO};
            7'd42 : entry = {ROTC, MAT_V, ROW0, ROW0, S, S, RE, B2  , NONE, NONE, NONE, SOLO};
            7'd43 : entry = {ROTC, MAT_V, ROW1, ROW1, S, S, RE, B2  , NONE, NONE, NONE, PAIR};
            7'd44 : entry = {ROTC, MAT_V, ROW2, ROW2, S, S, RE, B2  , NONE, NONE, NONE, PAIR};
            7'd45 : entry = {ROTC, MAT_V, ROW3, ROW3, S, S, RE, B2  , NONE, NONE, NONE, PAIR};
            7'd46 : entry = {ROTC, MAT_V, ROW0, ROW0, Q, Q, RE, B1  , NONE, NONE, NONE, PAIR};
            7'd47 : entry = {ROTC, MAT_V, ROW1, ROW1, Q, Q, RE, B1  , NONE, NONE, NONE, PAIR};
            7'd48 : entry = {ROTC, MAT_V, ROW2, ROW2, Q, Q, RE, B1  , NONE, NONE, NONE, PAIR};
            7'd49 : entry = {ROTC, MAT_V, ROW3, ROW3, Q, Q, RE, B1  , NONE, NONE, NONE, PAIR};
            7'd50 : entry = {TROT, MAT_A, R   , S   , P, Q, RE, R1  , NONE, L2  , NONE, SOLO};
            7'd51 : entry = {TROT, MAT_A, R   , S   , P, Q, IM, R1  , NONE, L2  , NONE, SOLO};
            7'd52 : entry = {TROT, MAT_A, P   , Q   , R, S, RE, R2  , NONE, L1  , NONE, SOLO};
            7'd53 : entry = {TROT, MAT_A, P   , Q   , R, S, IM, R2  , NONE, L1  , NONE, SOLO};
            7'd54 : entry = {ROTR, MAT_V, ROW0, ROW0, R, S, RE, R2  , NONE, NONE, NONE, SOLO};
            7'd55 : entry = {ROTR, MAT_V, ROW0, ROW0, R, S, IM, R2  , NONE, NONE, NONE, PAIR};
            7'd56 : entry = {ROTR, MAT_V, ROW1, ROW1, R, S, RE, R2  , NONE, NONE, NONE, PAIR};
            7'd57 : entry = {ROTR, MAT_V, ROW1, ROW1, R, S, IM, R2  , NONE, NONE, NONE, PAIR};
            7'd58 : entry = {ROTR, MAT_V, ROW2, ROW2, R, S, RE, R2  , NONE, NONE, NONE, PAIR};
            7'd59 : entry = {ROTR, MAT_V, ROW2, ROW2, R, S, IM, R2  , NONE, NONE, NONE, PAIR};
            7'd60 : entry = {ROTR, MAT_V, ROW3, ROW3, R, S, RE, R2  , NONE, NONE, NONE, PAIR};
            7'd61 : entry = {ROTR, MAT_V, ROW3, ROW3, R, S, IM, R2  , NONE, NONE, NONE, PAIR};
            7'd62 : entry = {ROTR, MAT_V, ROW0, ROW0, P, Q, RE, R1  , NONE, NONE, NONE, PAIR};
            7'd63 : entry = {ROTR, MAT_V, ROW0, ROW0, P, Q, IM, R1  , NONE, NONE, NONE, PAIR};
            7'd64 : entry = {ROTR, MAT_V, ROW1, ROW1, P, Q, RE, R1  , NONE, NONE, NONE, PAIR};
            7'd65 : entry = {ROTR, MAT_V, ROW1, ROW1, P, Q, IM, R1  , NONE, NONE, NONE, PAIR};
            7'd66 : entry = {ROTR, MAT_V, ROW2, ROW2, P, Q, RE, R1  , NONE, NONE, NONE, PAIR};
            7'd67 : entry = {ROTR, MAT_V, ROW2, ROW2, P, Q, IM, R1  , NONE, NONE, NONE, PAIR};
            7'd68 : entry = {ROTR, MAT_V, ROW3, ROW3, P, Q, RE, R1  , NONE, NONE, NONE, PAIR};
            7'd69 : entry = {ROTR, MAT_V, ROW3, ROW3, P, Q, IM, R1  , NONE, NONE, NONE, PAIR};
            7'd70 : entry = {VEC1, MAT_A, P   , P   , P, P, RE, NONE, NONE, NONE, NONE, SOLO};
            7'd71 : entry = {VEC1, MAT_A, Q   , Q   , Q, Q, RE, NONE, NONE, NONE, NONE, PAIR};
            7'd72 : entry = {VEC1, MAT_A, R   , R   , R, R, RE, NONE, NONE, NONE, NONE, PAIR};
            7'd73 : entry = {VEC1, MAT_A, S   , S   , S, S, RE, NONE, NONE, NONE, NONE, PAIR};
            default: entry = {VEC1, MAT_A, P, P, P, P, RE, NONE, NONE, NONE, NONE, SOLO};
        endcase
    end

endmodule
