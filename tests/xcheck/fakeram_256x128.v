// =============================================================================
// fakeram_256x128.v : write-replacing model of the 256 x 128 SRAM
// =============================================================================
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg  [BITS-1:0]       rd_out;
  input  wire [ADDR_WIDTH-1:0] addr_in;
  input  wire                  we_in;
  input  wire [BITS-1:0]       wd_in;
  input  wire                  clk;
  input  wire                  ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer j;

  // A write replaces the word, and a read in the same cycle returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1) begin
          mem[j] <= {BITS{1'bx}};
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
