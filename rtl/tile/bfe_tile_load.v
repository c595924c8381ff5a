// ----------------------------------------------------------------------------
//  bfe_tile_load.v   Tone load, normalization shift and V initialization
// ----------------------------------------------------------------------------

module bfe_tile_load (
    input  wire         clk,
    input  wire         reset,
    input  wire         ld_valid,
    input  wire [127:0] ld_data,
    input  wire         release_tile,
    input  wire [127:0] read_data,

    output wire         first_beat,
    output reg          start,
    output reg  [4:0]   shift,

    output wire         read_active,
    output wire [19:0]  read_address,
    output wire [19:0]  write_address,
    output wire [3:0]   write_enable,
    output wire [127:0] write_data
);

    localparam [2:0] ACCEPT = 3'd0;
    localparam [2:0] SHIFT  = 3'd1;
    localparam [2:0] NORM   = 3'd2;
    localparam [2:0] VINIT  = 3'd3;
    localparam [2:0] HOLD   = 3'd4;

    reg [2:0]  state;
    reg [1:0]  beat;
    reg [2:0]  step;
    reg [16:0] combined;

    // ------------------------------------------------------------------------
    //  Beat magnitudes
    // ------------------------------------------------------------------------
    // The shift depends only on the bit length of the largest magnitude,
    // which the OR of all magnitudes shares.
    wire [16:0] magnitude [0:7];
    wire [16:0] beat_or;

    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_component
            wire [15:0] value = ld_data[16*c+15:16*c];
            assign magnitude[c] = value[15] ? 17'd0 - {1'b1, value} : {1'b0, value};
        end
    endgenerate

    assign beat_or = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3]
                   | magnitude[4] | magnitude[5] | magnitude[6] | magnitude[7];

    wire accepting = (state == ACCEPT) & ld_valid;

    assign first_beat = accepting & (beat == 2'd0);

    // ------------------------------------------------------------------------
    //  Shift
    // ------------------------------------------------------------------------
    // s = 12 - bit length, in [-4, 11]; an all-zero tone keeps s = 0.
    reg [4:0] length;
    integer b;

    always @(*) begin
        length = 5'd0;
        for (b = 0; b < 17; b = b + 1) begin
            if (combined[b]) begin
                length = b[4:0] + 5'd1;
            end
        end
    end

    wire [4:0] shift_value = (length == 5'd0) ? 5'd0 : 5'd12 - length;

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            state <= ACCEPT;
            beat  <= 2'd0;
            step  <= 3'd0;
            start <= 1'b0;
        end else begin
            start <= 1'b0;
            case (state)
                ACCEPT: begin
                    if (ld_valid) begin
                        beat <= beat + 2'd1;
                        if (beat == 2'd3) begin
                            state <= SHIFT;
                        end
                    end
                end
                SHIFT: begin
                    state <= NORM;
                    step  <= 3'd0;
                end
                NORM: begin
                    step <= step + 3'd1;
                    if (step == 3'd3) begin
                        start <= 1'b1;
                    end
                    if (step == 3'd5) begin
                        state <= VINIT;
                        step  <= 3'd0;
                    end
                end
                VINIT: begin
                    step <= step + 3'd1;
                    if (step == 3'd3) begin
                        state <= HOLD;
                    end
                end
                default: begin
                    if (release_tile) begin
                        state <= ACCEPT;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (accepting) begin
            combined <= (beat == 2'd0) ? beat_or : (combined | beat_or);
        end
        if (state == SHIFT) begin
            shift <= shift_value;
        end
    end

    // ------------------------------------------------------------------------
    //  Register file access
    // ------------------------------------------------------------------------
    // Row r is read in NORM step r - 1 (step -1 being SHIFT), shifted into
    // a register in step r + 1 and written back in step r + 2.  The register
    // keeps the shifter out of the register file's write path.
    wire       norm_read  = (state == SHIFT) | ((state == NORM) & (step < 3'd3));
    wire [1:0] read_row   = (state == SHIFT) ? 2'd0 : step[1:0] + 2'd1;
    wire       norm_write = (state == NORM) & (step >= 3'd2);
    wire [1:0] write_row  = step[1:0] - 2'd2;
    wire       vinit      = (state == VINIT);

    assign read_active  = norm_read;
    assign read_address = {1'b0, read_row, 2'd3, 1'b0, read_row, 2'd2, 1'b0, read_row, 2'd1, 1'b0, read_row, 2'd0};

    wire [1:0] row = accepting ? beat : (vinit ? step[1:0] : write_row);

    assign write_address = {vinit, row, 2'd3, vinit, row, 2'd2, vinit, row, 2'd1, vinit, row, 2'd0};
    assign write_enable  = {4{accepting | norm_write | vinit}};

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_scaled
            localparam integer COLUMN = k / 2;

            wire [15:0] value    = read_data[16*k+15:16*k];
            wire [15:0] left     = value << shift;
            wire [15:0] right    = $signed(value) >>> (5'd0 - shift);
            wire [15:0] scaled   = shift[4] ? right : left;
            wire [15:0] identity = ((k % 2) == 0 && COLUMN[1:0] == step[1:0]) ? 16'h7FFF : 16'h0000;

            reg [15:0] scaled_q;

            always @(posedge clk) begin
                if (state == NORM) begin
                    scaled_q <= scaled;
                end
            end

            assign write_data[16*k+15:16*k] = accepting ? ld_data[16*k+15:16*k] : (vinit ? identity : scaled_q);
        end
    endgenerate

endmodule
