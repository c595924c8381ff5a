// =============================================================================
// bfe_v_store.v : quantized V store and tone completion flags
// =============================================================================
module bfe_v_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  // Write from the packer
  input  wire         write_enable,
  input  wire [7:0]   write_address,
  input  wire [127:0] write_data,
  // Read for the report
  input  wire         read_enable,
  input  wire [7:0]   read_address,
  output wire         read_grant,
  output wire [127:0] read_data,
  // Completion of a tone
  input  wire [6:0]   query_tone,
  output wire         query_done,
  output wire         query_next
);

  reg  [113:0] tone_done;
  wire [127:0] done_padded;
  wire [127:0] next_padded;

  // The packer writes first and the report read waits
  assign read_grant = read_enable & ~write_enable;

  bfe_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (write_enable | read_enable),
    .we    (write_enable),
    .addr  (write_enable ? write_address : read_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // A tone is complete once its second word is written
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      tone_done <= 114'd0;
    end else if (write_enable && write_address[0]) begin
      tone_done[write_address[7:1]] <= 1'b1;
    end
  end

  // query_next is the flag of the tone after query_tone
  assign done_padded = {14'd0, tone_done};
  assign next_padded = {15'd0, tone_done[113:1]};
  assign query_done = done_padded[query_tone];
  assign query_next = next_padded[query_tone];

endmodule
