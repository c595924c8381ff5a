// =============================================================================
// bfe_sv_store.v : singular-value store, one word per tone
// =============================================================================
module bfe_sv_store (
  input  wire        clk,
  // Write from the drain
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  // Read for the APB window
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire        read_grant,
  output wire [63:0] read_data
);

  // The drain writes first and the APB read waits
  assign read_grant = read_enable & ~write_enable;

  bfe_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (write_enable | read_enable),
    .we    (write_enable),
    .addr  (write_enable ? write_address : read_address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
