// ----------------------------------------------------------------------------
//  bfe_tile_drain.v   Singular-value sort, scaling and drain packet
// ----------------------------------------------------------------------------

module bfe_tile_drain (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [63:0] diagonal,
    input  wire [4:0]  shift,
    input  wire        grant,
    input  wire [31:0] read_data,

    output wire        read_active,
    output wire [4:0]  read_address,
    output reg         dr_req,
    output reg         dr_valid,
    output reg  [31:0] dr_data,
    output reg         dr_last
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] SEND = 2'd2;

    reg [1:0] state;
    reg [4:0] beat;

    // ------------------------------------------------------------------------
    //  Ranks
    // ------------------------------------------------------------------------
    // Descending, and equal values keep index order.
    wire [15:0] sigma [0:3];

    assign sigma[0] = diagonal[15:0];
    assign sigma[1] = diagonal[31:16];
    assign sigma[2] = diagonal[47:32];
    assign sigma[3] = diagonal[63:48];

    wire [1:0] rank [0:3];

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_rank
            wire [3:0] ahead;
            genvar j;
            for (j = 0; j < 4; j = j + 1) begin : g_other
                if (j < i) begin : g_before
                    assign ahead[j] = $signed(sigma[j]) >= $signed(sigma[i]);
                end else if (j > i) begin : g_after
                    assign ahead[j] = $signed(sigma[j]) > $signed(sigma[i]);
                end else begin : g_self
                    assign ahead[j] = 1'b0;
                end
            end
            assign rank[i] = {1'b0, ahead[0]} + {1'b0, ahead[1]} + {1'b0, ahead[2]} + {1'b0, ahead[3]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Scaling to Q3.13 in H's scale
    // ------------------------------------------------------------------------
    // Shift right by s + 2 with round half up, or left by up to two places
    // with saturation when s + 2 is negative.
    wire [4:0] amount = shift + 5'd2;
    wire [15:0] scaled [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_scale
            wire [17:0] wide   = {{2{sigma[i][15]}}, sigma[i]};
            wire [17:0] left   = wide << (5'd0 - amount);
            wire [17:0] bias   = (amount == 5'd0) ? 18'd0 : (18'd1 << (amount - 5'd1));
            wire [17:0] right  = $signed(wide + bias) >>> amount;
            wire [17:0] value  = amount[4] ? left : right;
            assign scaled[i] = (value[17:16] != 2'b00) ? 16'hFFFF : value[15:0];
        end
    endgenerate

    // The values are stored by index and picked in rank order at beats 16
    // and 17, which keeps the sort and the scaling in parallel.
    // Position n takes the index whose rank is n. Ranks are distinct, so
    // exactly one index matches each position.
    wire [7:0] order_next;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_order
            localparam [1:0] POSITION = i;
            assign order_next[2*i+:2] = (rank[0] == POSITION) ? 2'd0
                                      : (rank[1] == POSITION) ? 2'd1
                                      : (rank[2] == POSITION) ? 2'd2
                                      : 2'd3;
        end
    endgenerate

    reg [7:0]  order;
    reg [63:0] value_by_index;

    always @(posedge clk) begin
        if ((state == IDLE) && start) begin
            order <= order_next;
            value_by_index <= {scaled[3], scaled[2], scaled[1], scaled[0]};
        end
    end

    wire [15:0] sigma_0 = value_by_index[16*order[1:0]+:16];
    wire [15:0] sigma_1 = value_by_index[16*order[3:2]+:16];
    wire [15:0] sigma_2 = value_by_index[16*order[5:4]+:16];
    wire [15:0] sigma_3 = value_by_index[16*order[7:6]+:16];

    // ------------------------------------------------------------------------
    //  Packet
    // ------------------------------------------------------------------------
    // Beat 4m + n reads V[m][order[n]] through read port 0, which takes two
    // cycles to reach the output register.
    wire presenting = ((state == WAIT) & grant) | ((state == SEND) & (beat < 5'd18));

    assign read_active  = presenting;
    assign read_address = {1'b1, beat[3:2], order[2*beat[1:0]+:2]};

    reg        shown_valid;
    reg        held_valid;
    reg [4:0]  shown_beat;
    reg [4:0]  held_beat;

    always @(posedge clk) begin
        if (reset) begin
            state       <= IDLE;
            beat        <= 5'd0;
            dr_req      <= 1'b0;
            shown_valid <= 1'b0;
            held_valid  <= 1'b0;
            dr_valid    <= 1'b0;
            dr_last     <= 1'b0;
            dr_data     <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state  <= WAIT;
                        dr_req <= 1'b1;
                        beat   <= 5'd0;
                    end
                end
                WAIT: begin
                    if (grant) begin
                        state  <= SEND;
                        dr_req <= 1'b0;
                        beat   <= 5'd1;
                    end
                end
                default: begin
                    if (beat < 5'd18) begin
                        beat <= beat + 5'd1;
                    end else if (!held_valid) begin
                        state <= IDLE;
                    end
                end
            endcase

            shown_valid <= presenting;
            shown_beat  <= beat;
            held_valid  <= shown_valid;
            held_beat   <= shown_beat;
            dr_valid    <= held_valid;
            dr_last     <= held_valid & (held_beat == 5'd17);
            if (held_valid) begin
                dr_data <= (held_beat == 5'd16) ? {sigma_1, sigma_0}
                         : ((held_beat == 5'd17) ? {sigma_3, sigma_2} : read_data);
            end
        end
    end

endmodule
