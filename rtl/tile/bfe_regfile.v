// ----------------------------------------------------------------------------
//  bfe_regfile.v   32 x 32 working store, four read and write ports
// ----------------------------------------------------------------------------

module bfe_regfile (
    input  wire          clk,
    input  wire          test_enable,

    // write ports 0-3, each {Im, Re} with half enables
    input  wire [19:0]   write_address,
    input  wire [3:0]    write_re,
    input  wire [3:0]    write_im,
    input  wire [127:0]  write_data,

    // read ports 0-3, address for the next cycle, registered operands
    input  wire [19:0]   read_address,
    output reg  [127:0]  read_data,

    // direct views for the off-diagonal test and the sort
    output wire [383:0]  off_diagonal,
    output wire [63:0]   diagonal
);

    wire [1023:0] contents;

    // ------------------------------------------------------------------------
    //  Entries
    // ------------------------------------------------------------------------
    genvar e;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;

            wire [3:0] hit_re;
            wire [3:0] hit_im;
            wire       entry_clk;
            reg [15:0] re;
            reg [15:0] im;

            assign hit_re[0] = write_re[0] & (write_address[4:0]   == INDEX);
            assign hit_re[1] = write_re[1] & (write_address[9:5]   == INDEX);
            assign hit_re[2] = write_re[2] & (write_address[14:10] == INDEX);
            assign hit_re[3] = write_re[3] & (write_address[19:15] == INDEX);
            assign hit_im[0] = write_im[0] & (write_address[4:0]   == INDEX);
            assign hit_im[1] = write_im[1] & (write_address[9:5]   == INDEX);
            assign hit_im[2] = write_im[2] & (write_address[14:10] == INDEX);
            assign hit_im[3] = write_im[3] & (write_address[19:15] == INDEX);

            bfe_clock_gate u_gate (
                .clk         (clk),
                .enable      ((|hit_re) | (|hit_im)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            wire [15:0] next_re = ({16{hit_re[0]}} & write_data[15:0])
                                | ({16{hit_re[1]}} & write_data[47:32])
                                | ({16{hit_re[2]}} & write_data[79:64])
                                | ({16{hit_re[3]}} & write_data[111:96]);
            wire [15:0] next_im = ({16{hit_im[0]}} & write_data[31:16])
                                | ({16{hit_im[1]}} & write_data[63:48])
                                | ({16{hit_im[2]}} & write_data[95:80])
                                | ({16{hit_im[3]}} & write_data[127:112]);

            always @(posedge entry_clk) begin
                if (|hit_re) begin
                    re <= next_re;
                end
                if (|hit_im) begin
                    im <= next_im;
                end
            end

            assign contents[32*e+31:32*e] = {im, re};

            // The sequencer never writes one half from two ports; unknown
            // enables before reset are not reported.
            wire collision = ((hit_re & (hit_re - 4'd1)) != 4'd0) | ((hit_im & (hit_im - 4'd1)) != 4'd0);

            always @(posedge clk) begin
                assert (collision !== 1'b1)
                    else $error("two writes to one half of entry %0d", e);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Read ports
    // ------------------------------------------------------------------------
    reg [19:0] address;

    always @(posedge clk) begin
        address <= read_address;
    end

    always @(posedge clk) begin
        read_data[31:0]   <= contents[32*address[4:0]   +: 32];
        read_data[63:32]  <= contents[32*address[9:5]   +: 32];
        read_data[95:64]  <= contents[32*address[14:10] +: 32];
        read_data[127:96] <= contents[32*address[19:15] +: 32];
    end

    // ------------------------------------------------------------------------
    //  Views
    // ------------------------------------------------------------------------
    assign diagonal = {contents[32*15+15:32*15], contents[32*10+15:32*10],
                       contents[32*5+15:32*5], contents[15:0]};

    assign off_diagonal = {contents[32*14+31:32*12], contents[32*11+31:32*11],
                           contents[32*9+31:32*6], contents[32*4+31:32*1]};

endmodule
