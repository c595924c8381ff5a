// ----------------------------------------------------------------------------
//  bfe_role_map.v   Pair roles of a round to register addresses
// ----------------------------------------------------------------------------

module bfe_role_map (
    input  wire [11:0] fields,
    input  wire [1:0]  round,
    output wire [19:0] address
);

    // rounds pair (0,1)(2,3), (0,2)(1,3), (0,3)(1,2) as (p,q)(r,s)
    function [1:0] index_of;
        input [1:0] role;
        input [1:0] round_number;
        begin
            case (role)
                2'd0:    index_of = 2'd0;
                2'd1:    index_of = round_number + 2'd1;
                2'd2:    index_of = (round_number == 2'd0) ? 2'd2 : 2'd1;
                default: index_of = (round_number == 2'd2) ? 2'd2 : 2'd3;
            endcase
        end
    endfunction

    wire       matrix_v = fields[8];
    wire       tandem   = (fields[11:9] == 3'd4) | (fields[11:9] == 3'd5);
    wire [1:0] row_1 = matrix_v ? fields[7:6] : index_of(fields[7:6], round);
    wire [1:0] row_2 = matrix_v ? fields[5:4] : index_of(fields[5:4], round);
    wire [1:0] col_1 = index_of(fields[3:2], round);
    wire [1:0] col_2 = index_of(fields[1:0], round);

    // single operations use (row 1, col 1) and (row 2, col 2), tandem
    // operations a = (row 1, col 1), b = (row 1, col 2), c, d on row 2
    assign address[4:0]   = {matrix_v, row_1, col_1};
    assign address[9:5]   = tandem ? {matrix_v, row_1, col_2} : {matrix_v, row_2, col_2};
    assign address[14:10] = {matrix_v, row_2, col_1};
    assign address[19:15] = {matrix_v, row_2, col_2};

endmodule
