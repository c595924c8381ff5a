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
  // Stage 0: input register in the east half
  // ---------------------------------------------------------------------------
  // The capture register is at the array interface, so the beat and Nb are
  // registered again here before any arithmetic. Nb changes only at the
  // start of a sounding, long before its first beat arrives.
  reg        q0_valid;
  reg        q0_final;
  reg [6:0]  q0_tone;
  reg [31:0] q0_data;
  reg [1:0]  nb;

  always @(posedge clk) begin
    if (!rst_n) begin
      q0_valid <= 1'b0;
      q0_final <= 1'b0;
    end else begin
      q0_valid <= in_valid & ~in_beat[4];
      q0_final <= in_valid & (in_beat == 5'd15);
    end
  end

  always @(posedge clk) begin
    q0_tone <= in_tone;
    q0_data <= in_data;
    nb <= nb_sel;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: sign and magnitude above the rounding bit
  // ---------------------------------------------------------------------------
  // For k = 16 - Nb, returns abs(x) >> (k - 1) in the low nine bits. A
  // negative x uses ~x plus one only when the bits below k - 1 are zero.
  function [9:0] split;
    input [15:0] x;
    input [1:0]  nb_code;
    reg   [8:0]  field;
    reg          low_zero;
    begin
      case (nb_code)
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
      q1_valid <= q0_valid;
      q1_final <= q0_final;
    end
  end

  always @(posedge clk) begin
    q1_tone <= q0_tone;
    q1_re <= split(q0_data[15:0], nb);
    q1_im <= split(q0_data[31:16], nb);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round half away from zero and saturate the magnitude
  // ---------------------------------------------------------------------------
  // With f the bits above the rounding bit, the rounded magnitude exceeds
  // 2^(Nb-1) - 1 when f has a bit set from Nb - 1 up, or when f is
  // 2^(Nb-1) - 1 and the rounding bit is set. The test runs beside the
  // increment instead of after it.
  function [7:0] saturate;
    input [9:0] signed_magnitude;
    input [1:0] nb_code;
    reg   [7:0] field;
    reg         round;
    reg         over;
    reg   [6:0] limit;
    reg   [6:0] magnitude;
    begin
      field = signed_magnitude[8:1];
      round = signed_magnitude[0];
      case (nb_code)
        2'd0: begin
          over = (field[7:3] != 5'd0) | (round & (field[2:0] == 3'b111));
          limit = 7'd7;
        end
        2'd1: begin
          over = (field[7:4] != 4'd0) | (round & (field[3:0] == 4'b1111));
          limit = 7'd15;
        end
        2'd2: begin
          over = (field[7:5] != 3'd0) | (round & (field[4:0] == 5'b11111));
          limit = 7'd31;
        end
        default: begin
          over = field[7] | (round & (field[6:0] == 7'b1111111));
          limit = 7'd127;
        end
      endcase
      magnitude = field[6:0] + {6'd0, round};
      if (over) begin
        saturate = {signed_magnitude[9], limit};
      end else begin
        saturate = {signed_magnitude[9], magnitude};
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
    q2_re <= saturate(q1_re, nb);
    q2_im <= saturate(q1_im, nb);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: restore the sign
  // ---------------------------------------------------------------------------
  reg       q3_valid;
  reg       q3_final;
  reg [6:0] q3_tone;
  reg [7:0] q3_re;
  reg [7:0] q3_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      q3_valid <= 1'b0;
      q3_final <= 1'b0;
    end else begin
      q3_valid <= q2_valid;
      q3_final <= q2_final;
    end
  end

  always @(posedge clk) begin
    q3_tone <= q2_tone;
    if (q2_re[7]) begin
      q3_re <= 8'd0 - {1'b0, q2_re[6:0]};
    end else begin
      q3_re <= {1'b0, q2_re[6:0]};
    end
    if (q2_im[7]) begin
      q3_im <= 8'd0 - {1'b0, q2_im[6:0]};
    end else begin
      q3_im <= {1'b0, q2_im[6:0]};
    end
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
    case (nb)
      2'd0:    pack_next = {128'd0, q3_im[3:0], q3_re[3:0], pack[127:8]};
      2'd1:    pack_next = {96'd0, q3_im[4:0], q3_re[4:0], pack[159:10]};
      2'd2:    pack_next = {64'd0, q3_im[5:0], q3_re[5:0], pack[191:12]};
      default: pack_next = {q3_im, q3_re, pack[255:16]};
    endcase
  end

  bfe_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (q3_valid),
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
    end else if (q3_final) begin
      write_step <= 2'd1;
    end else if (write_step == 2'd1) begin
      write_step <= 2'd2;
    end else begin
      write_step <= 2'd0;
    end
  end

  always @(posedge clk) begin
    if (q3_final) begin
      write_tone <= q3_tone;
    end
  end

  assign write_enable = (write_step != 2'd0);
  assign write_address = {write_tone, write_step[1]};
  assign write_data = write_step[1] ? pack[255:128] : pack[127:0];

endmodule
