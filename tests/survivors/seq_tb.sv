// =============================================================================
// seq_tb.sv : bfe_pair_seq beside a modified copy
// =============================================================================
`timescale 1ns/1ps
module seq_tb;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       start = 1'b0;
  logic       below = 1'b0;
  logic [2:0] sweep_limit = 3'd4;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference and copy
  // ---------------------------------------------------------------------------
  wire        done_ref,         done_copy;
  wire [19:0] read_ref,         read_copy;
  wire [5:0]  p_kind_ref,       p_kind_copy;
  wire [1:0]  p_half_ref,       p_half_copy;
  wire [23:0] p_select_ref,     p_select_copy;
  wire [1:0]  vector_write_ref, vector_write_copy;
  wire [7:0]  vector_index_ref, vector_index_copy;
  wire        halves_write_ref, halves_write_copy;
  wire        halves_pair_ref,  halves_pair_copy;
  wire [1:0]  w_valid_ref,      w_valid_copy;
  wire [5:0]  w_kind_ref,       w_kind_copy;
  wire [1:0]  w_half_ref,       w_half_copy;
  wire [19:0] w_address_ref,    w_address_copy;

  bfe_pair_seq u_ref (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .sweep_limit  (sweep_limit),
    .below        (below),
    .done         (done_ref),
    .read_address (read_ref),
    .p_kind       (p_kind_ref),
    .p_half       (p_half_ref),
    .p_select     (p_select_ref),
    .vector_write (vector_write_ref),
    .vector_index (vector_index_ref),
    .halves_write (halves_write_ref),
    .halves_pair  (halves_pair_ref),
    .w_valid      (w_valid_ref),
    .w_kind       (w_kind_ref),
    .w_half       (w_half_ref),
    .w_address    (w_address_ref)
  );

  `COPY u_copy (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .sweep_limit  (sweep_limit),
    .below        (below),
    .done         (done_copy),
    .read_address (read_copy),
    .p_kind       (p_kind_copy),
    .p_half       (p_half_copy),
    .p_select     (p_select_copy),
    .vector_write (vector_write_copy),
    .vector_index (vector_index_copy),
    .halves_write (halves_write_copy),
    .halves_pair  (halves_pair_copy),
    .w_valid      (w_valid_copy),
    .w_kind       (w_kind_copy),
    .w_half       (w_half_copy),
    .w_address    (w_address_copy)
  );

  // Write decode of the reference
  wire [19:0]  write_address;
  wire [3:0]   write_re;
  wire [3:0]   write_im;
  wire [127:0] write_data;

  bfe_writeback u_writeback (
    .x_0           (18'd0),
    .y_0           (18'd0),
    .x_1           (18'd0),
    .y_1           (18'd0),
    .valid         (w_valid_ref),
    .kind          (w_kind_ref),
    .half          (w_half_ref),
    .address       (w_address_ref),
    .write_address (write_address),
    .write_re      (write_re),
    .write_im      (write_im),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------
  wire [94:0] outputs_ref  = {done_ref, read_ref, p_kind_ref, p_half_ref, p_select_ref, vector_write_ref,
                              vector_index_ref, halves_write_ref, halves_pair_ref, w_valid_ref, w_kind_ref,
                              w_half_ref, w_address_ref};
  wire [94:0] outputs_copy = {done_copy, read_copy, p_kind_copy, p_half_copy, p_select_copy, vector_write_copy,
                              vector_index_copy, halves_write_copy, halves_pair_copy, w_valid_copy, w_kind_copy,
                              w_half_copy, w_address_copy};

  int cycles = 0;
  int differ = 0;
  int differ_after_reset = 0;
  bit reset_before = 1'b1;
  int w1_round_in_run = 0;
  int w1_round_outside = 0;

  always @(posedge clk) begin
    cycles++;
    if (outputs_ref !== outputs_copy) begin
      differ++;
      if (!reset && !reset_before) differ_after_reset++;
      if (differ <= 3) begin
        $display("DIFF cycle %0d reset %b w_valid %b/%b w_address %h/%h read %h/%h done %b/%b", cycles, reset,
                 w_valid_ref, w_valid_copy, w_address_ref, w_address_copy, read_ref, read_copy,
                 done_ref, done_copy);
      end
    end
    reset_before <= reset;

    // Second window entry, which mutant 102 alters
    if (u_ref.w1_round !== u_copy.w1_round) begin
      if (u_ref.state == 3'd1) w1_round_in_run++;
      else w1_round_outside++;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue pattern and writes of the reference
  // ---------------------------------------------------------------------------
  // Entries where a single issue or a stall is expected, from the sweeps of
  // every limit and every early end.
  function automatic bit single_expected(int entry);
    return entry == 2 || entry == 3 || entry == 6 || entry == 11 || entry == 40 || entry == 41 ||
           (entry >= 50 && entry <= 53);
  endfunction

  function automatic bit stall_expected(int entry);
    return entry == 4 || entry == 18 || entry == 20 || entry == 24 || entry == 30 || entry == 32 ||
           entry == 34 || entry == 36 || entry == 50;
  endfunction

  int single_other = 0;
  int stall_other = 0;
  int port3_re = 0;
  int port3_24_26 = 0;

  always @(posedge clk) begin
    if (!reset && !u_ref.loading && u_ref.state == 3'd1 && u_ref.w0_valid) begin
      if (u_ref.taken == 2'd1 && !single_expected(u_ref.w0_index)) begin
        single_other++;
        if (single_other <= 3) $display("SINGLE at entry %0d", u_ref.w0_index);
      end
      if (u_ref.taken == 2'd0 && !stall_expected(u_ref.w0_index)) begin
        stall_other++;
        if (stall_other <= 3) $display("STALL at entry %0d", u_ref.w0_index);
      end
    end

    if (!reset && write_re[3]) begin
      port3_re++;
      if (write_address[19:15] == 5'd24 || write_address[19:15] == 5'd26) port3_24_26++;
    end
  end

  // ---------------------------------------------------------------------------
  // Angle reads of the copy
  // ---------------------------------------------------------------------------
  // An angle written while reset is asserted does not count as written.
  bit written [16];
  int stale_angle_reads = 0;

  // X reads any of the 14 registers (14 and 15 read zero), W only theta_b
  // and theta_r, and Y only theta_b and theta_l, as in bfe_angle.
  function automatic void check_read(bit valid, logic [11:0] select);
    logic [3:0] x = select[11:8];
    logic [3:0] w = select[7:4];
    logic [3:0] y = select[3:0];

    if (!valid) return;
    if (x < 14 && !written[x]) stale_angle_reads++;
    if ((w == 3 || w == 6 || w == 10 || w == 13) && !written[w]) stale_angle_reads++;
    if ((y == 3 || y == 5 || y == 10 || y == 12) && !written[y]) stale_angle_reads++;
  endfunction

  always @(posedge clk) begin
    check_read(u_copy.stage_valid[1][0], p_select_copy[11:0]);
    check_read(u_copy.stage_valid[1][1], p_select_copy[23:12]);
    if (vector_write_copy[0]) written[vector_index_copy[3:0]] = !reset;
    if (vector_write_copy[1]) written[vector_index_copy[7:4]] = !reset;
    if (halves_write_copy) begin
      written[halves_pair_copy ? 12 : 5] = !reset;
      written[halves_pair_copy ? 13 : 6] = !reset;
    end
    if (reset) begin
      for (int i = 0; i < 16; i++) begin
        if (!(vector_write_copy[0] && vector_index_copy[3:0] == i) &&
            !(vector_write_copy[1] && vector_index_copy[7:4] == i)) written[i] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Off-diagonal test result
  // ---------------------------------------------------------------------------
  // below is random except in DECIDE, where it first rises after a chosen
  // number of tests.
  int decides = 0;
  int first_below = 0;

  always @(negedge clk) begin
    if (u_ref.state == 3'd4) below <= (decides == first_below);
    else below <= $urandom;
  end

  always @(posedge clk) begin
    if (!reset && u_ref.state == 3'd4) decides++;
  end

  // ---------------------------------------------------------------------------
  // Tones
  // ---------------------------------------------------------------------------
  int tones = 0;
  int timeouts = 0;

  task automatic tone(int limit, int below_after, int gap, int cut);
    @(negedge clk);
    sweep_limit = limit;
    first_below = below_after;
    decides = 0;
    repeat (gap) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    tones++;

    if (cut >= 0) begin
      repeat (cut) @(negedge clk);
      reset = 1'b1;
      repeat (1 + cut % 3) @(negedge clk);
      reset = 1'b0;
      return;
    end

    for (int n = 0; n < 5000 && !done_ref; n++) @(negedge clk);
    if (!done_ref) timeouts++;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Every sweep limit and every early end, twice with other gaps
    for (int pass = 0; pass < 2; pass++) begin
      for (int limit = 0; limit < 8; limit++) begin
        for (int first = 0; first < 7; first++) begin
          tone(limit, first, 1 + (limit * 7 + first + pass * 13) % 37, -1);
        end
      end
    end

    // Reset at every seventh cycle of a tone, then a whole tone
    for (int cut = 0; cut < 1300; cut += 7) begin
      tone(4, 9, 5, cut);
      tone(2, 9, 3, -1);
    end

    $display("RESULT cycles %0d tones %0d timeouts %0d differ %0d differ_after_reset %0d single_other %0d stall_other %0d w1_round_in_run %0d w1_round_outside %0d port3_re %0d port3_24_26 %0d stale_angle_reads %0d",
             cycles, tones, timeouts, differ, differ_after_reset, single_other, stall_other, w1_round_in_run,
             w1_round_outside, port3_re, port3_24_26, stale_angle_reads);
    $finish;
  end

endmodule
