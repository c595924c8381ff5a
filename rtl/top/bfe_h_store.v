// =============================================================================
// bfe_h_store.v : two H banks split by tone parity
// =============================================================================
module bfe_h_store (
  input  wire         clk,
  input  wire         rst_n,
  // Write from the H input
  input  wire         write_enable,
  input  wire         write_bank,
  input  wire [7:0]   write_address,
  input  wire [127:0] write_data,
  // Read for the load broadcast
  input  wire         read_enable,
  input  wire         read_bank,
  input  wire [7:0]   read_address,
  output wire         read_grant,
  output wire [127:0] read_data
);

  wire         write0;
  wire         write1;
  wire         read0;
  wire         read1;
  wire [127:0] bank0_data;
  wire [127:0] bank1_data;
  reg          data_bank;

  // An H write takes the bank and the load read waits
  assign write0 = write_enable & ~write_bank;
  assign write1 = write_enable & write_bank;
  assign read0 = read_enable & ~read_bank & ~write0;
  assign read1 = read_enable & read_bank & ~write1;
  assign read_grant = read0 | read1;

  bfe_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? write_address : read_address),
    .wdata (write_data),
    .rdata (bank0_data)
  );

  bfe_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? write_address : read_address),
    .wdata (write_data),
    .rdata (bank1_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= 1'b0;
    end else if (read_grant) begin
      data_bank <= read_bank;
    end
  end

  assign read_data = data_bank ? bank1_data : bank0_data;

endmodule
