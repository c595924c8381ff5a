// =============================================================================
// bfe_quant.v : V quantizer and tone packer
// =============================================================================
module bfe_quant (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         gate_test,
  input  wire [1:0]   nb_sel,
  // Drain beat
  input  wire         in_valid,
  input  wire [4:0]   in_beat,
  input  wire [31:0]  in_data,
  input  wire [6:0]   in_tone,
  // V store write
  output wire         write_enable,
  output wire [7:0]   write_address,
  output wire [127:0] write_data
);

  // ---------------------------------------------------------------------------
  // Stage 1: sign and magnitude above the rounding bit
  // ---------------------------------------------------------------------------
  // For k = 16 - Nb, returns abs(x) >> (k - 1) in the low nine bits. A
  // negative x uses ~x plus one only when the bits below k - 1 are zero.
  function [9:0] split;
    input [15:0] x;
    input [1:0]  nb;
    reg   [8:0]  field;
    reg          low_zero;
    begin
      case (nb)
        2'd0: begin
          field = {{4{x[15]}}, x[15:11]};
          low_zero = (x[10:0] == 11'd0);
        end
        2'd1: begin
          field = {{3{x[15]}}, x[15:10]};
          low_zero = (x[9:0] == 10'd0);
        end
        2'd2: begin
          field = {{2{x[15]}}, x[15:9]};
          low_zero = (x[8:0] == 9'd0);
        end
        default: begin
          field = x[15:7];
          low_zero = (x[6:0] == 7'd0);
        end
      endcase
      if (x[15]) begin
        split = {1'b1, ~field + {8'd0, low_zero}};
      end else begin
        split = {1'b0, field};
      end
    end
  endfunction

  reg       q1_valid;
  reg       q1_final;
  reg [6:0] q1_tone;
  reg [9:0] q1_re;
  reg [9:0] q1_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q1_final <= 1'b0;
    end else begin
      q1_valid <= in_valid & ~in_beat[4];
      q1_final <= in_valid & (in_beat == 5'd15);
    end
  end

  always @(posedge clk) begin
    q1_tone <= in_tone;
    q1_re <= split(in_data[15:0], nb_sel);
    q1_im <= split(in_data[31:16], nb_sel);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round half away from zero, saturate, restore the sign
  // ---------------------------------------------------------------------------
  function [7:0] level;
    input [9:0] signed_magnitude;
    input [1:0] nb;
    reg   [7:0] magnitude;
    reg   [7:0] limit;
    begin
      magnitude = signed_magnitude[8:1] + {7'd0, signed_magnitude[0]};
      case (nb)
        2'd0:    limit = 8'd7;
        2'd1:    limit = 8'd15;
        2'd2:    limit = 8'd31;
        default: limit = 8'd127;
      endcase
      if (magnitude > limit) begin
        magnitude = limit;
      end
      if (signed_magnitude[9]) begin
        level = ~magnitude + 8'd1;
      end else begin
        level = magnitude;
      end
    end
  endfunction

  reg       q2_valid;
  reg       q2_final;
  reg [6:0] q2_tone;
  reg [7:0] q2_re;
  reg [7:0] q2_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      q2_final <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
      q2_final <= q1_final;
    end
  end

  always @(posedge clk) begin
    q2_tone <= q1_tone;
    q2_re <= level(q1_re, nb_sel);
    q2_im <= level(q1_im, nb_sel);
  end

  // ---------------------------------------------------------------------------
  // Packer: 32 values of Nb bits, Re before Im, beat 0 at bit 0
  // ---------------------------------------------------------------------------
  // Each beat enters at the top of the tone's 32 x Nb bits and the packer
  // shifts down by 2 x Nb, so beat 15 lands last and beat 0 ends at bit 0.
  reg  [255:0] pack;
  reg  [255:0] pack_next;
  wire         pack_clk;

  always @(*) begin
    case (nb_sel)
      2'd0:    pack_next = {128'd0, q2_im[3:0], q2_re[3:0], pack[127:8]};
      2'd1:    pack_next = {96'd0, q2_im[4:0], q2_re[4:0], pack[159:10]};
      2'd2:    pack_next = {64'd0, q2_im[5:0], q2_re[5:0], pack[191:12]};
      default: pack_next = {q2_im, q2_re, pack[255:16]};
    endcase
  end

  bfe_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (q2_valid),
    .test_enable (gate_test),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk) begin
    pack <= pack_next;
  end

  // ---------------------------------------------------------------------------
  // V store write, words 2t and 2t + 1
  // ---------------------------------------------------------------------------
  reg [1:0] write_step;
  reg [6:0] write_tone;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 2'd0;
    end else if (q2_final) begin
      write_step <= 2'd1;
    end else if (write_step == 2'd1) begin
      write_step <= 2'd2;
    end else begin
      write_step <= 2'd0;
    end
  end

  always @(posedge clk) begin
    if (q2_final) begin
      write_tone <= q2_tone;
    end
  end

  assign write_enable = (write_step != 2'd0);
  assign write_address = {write_tone, write_step[1]};
  assign write_data = write_step[1] ? pack[255:128] : pack[127:0];

endmodule
