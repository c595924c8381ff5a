// =============================================================================
// bfe_cdc_handshake.v : four-phase transfer of held data
// =============================================================================
module bfe_cdc_handshake #(
  parameter WIDTH = 1
) (
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire             src_send,
  input  wire [WIDTH-1:0] src_data,
  output wire             src_taken,
  output wire             src_idle,
  input  wire             dst_clk,
  input  wire             dst_rst_n,
  output wire             dst_strobe,
  output wire [WIDTH-1:0] dst_data
);

  reg             request;
  reg [WIDTH-1:0] hold;
  wire            acknowledge_seen;

  reg             acknowledge;
  reg             armed;
  wire            request_seen;

  // Source side
  bfe_sync2 u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign src_idle = ~request & ~acknowledge_seen;
  assign src_taken = src_send & src_idle;

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always @(posedge src_clk) begin
    if (src_taken) begin
      hold <= src_data;
    end
  end

  // Destination side
  bfe_sync2 u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request that was already up when this side left reset is acknowledged
  // but not delivered, because it may have been delivered before the reset.
  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (!request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign dst_strobe = request_seen & ~acknowledge & armed;
  assign dst_data = hold;

endmodule
