// =============================================================================
// bfe_report.v : report stream, counters and tile occupancy
// =============================================================================
module bfe_report #(
  parameter NUM_TILES = 12
) (
  input  wire                 clk,
  input  wire                 port_rst_n,
  input  wire                 rst_n,
  input  wire                 gate_test,
  // Sounding
  input  wire [1:0]           nb_sel,
  input  wire                 go,
  input  wire                 start,
  input  wire                 complete,
  input  wire                 abort,
  // V store
  output wire [6:0]           query_tone,
  input  wire                 query_done,
  input  wire                 query_next,
  output wire                 read_enable,
  output wire [7:0]           read_address,
  input  wire                 read_grant,
  input  wire [127:0]         read_data,
  // Tile status
  input  wire [NUM_TILES-1:0] tile_busy,
  // Report output
  output reg                  rpt_valid,
  input  wire                 rpt_ready,
  output reg  [63:0]          rpt_data,
  output reg                  rpt_last,
  // Results
  output reg                  done,
  output wire                 overrun,
  output reg  [15:0]          soundings,
  output reg  [15:0]          report_cycles,
  output reg  [23:0]          tile_cycles
);

  // ---------------------------------------------------------------------------
  // Chunk sequence
  // ---------------------------------------------------------------------------
  // A tone is 4, 5, 6 or 8 chunks of 32 bits: four in word 2t and the rest
  // in word 2t + 1. Each read takes two chunks of one word, or a chunk held
  // from the word before and one chunk, or holds a single last chunk.
  // left counts the chunks of the current word not yet read, so that the
  // end of a word is known without any arithmetic on Nb.
  reg  [6:0] tone;
  reg        word;
  reg  [1:0] pointer;
  reg  [2:0] left;
  reg        carry;
  reg        finished;
  reg        tone_ready;
  reg  [2:0] extra_chunks;
  wire       single;
  wire       produce;
  wire       word_end;
  wire       tone_end;
  wire       final_chunk;
  wire       credit;

  // Nb changes only at the start of a sounding, long before the report
  always @(posedge clk) begin
    case (nb_sel)
      2'd0:    extra_chunks <= 3'd0;
      2'd1:    extra_chunks <= 3'd1;
      2'd2:    extra_chunks <= 3'd2;
      default: extra_chunks <= 3'd4;
    endcase
  end

  assign single = carry | (left == 3'd1);
  assign produce = carry | (left != 3'd1);
  assign word_end = (left == 3'd1) | (~carry & (left == 3'd2));
  assign tone_end = word_end & (word | (extra_chunks == 3'd0));
  assign final_chunk = tone_end & (tone == 7'd113);

  assign query_tone = tone;
  assign read_address = {tone, word};
  assign read_enable = go & ~finished & tone_ready & (~produce | credit);

  // The completion flag of the current tone is registered. When the tone
  // advances, the flag of the next tone is taken instead, so the register
  // is exact apart from one cycle of delay after a flag is set.
  always @(posedge clk) begin
    if (!rst_n || !go) begin
      tone_ready <= 1'b0;
    end else if (read_grant && tone_end) begin
      tone_ready <= query_next;
    end else begin
      tone_ready <= query_done;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !go) begin
      tone <= 7'd0;
      word <= 1'b0;
      pointer <= 2'd0;
      left <= 3'd4;
      carry <= 1'b0;
      finished <= 1'b0;
    end else if (read_grant) begin
      carry <= ~produce;
      if (!word_end) begin
        if (single) begin
          pointer <= pointer + 2'd1;
          left <= left - 3'd1;
        end else begin
          pointer <= pointer + 2'd2;
          left <= left - 3'd2;
        end
      end else begin
        pointer <= 2'd0;
        if (tone_end) begin
          word <= 1'b0;
          left <= 3'd4;
          tone <= tone + 7'd1;
          finished <= final_chunk;
        end else begin
          word <= 1'b1;
          left <= extra_chunks;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat forming from the SRAM output
  // ---------------------------------------------------------------------------
  reg        form_valid;
  reg        form_hold;
  reg        form_carry;
  reg        form_last;
  reg [1:0]  form_pointer;
  reg [31:0] held_chunk;
  reg [31:0] low_chunk;
  reg [31:0] next_chunk;
  wire [63:0] beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      form_hold <= 1'b0;
    end else begin
      form_valid <= read_grant & produce;
      form_hold <= read_grant & ~produce;
    end
  end

  always @(posedge clk) begin
    form_carry <= carry;
    form_last <= final_chunk;
    form_pointer <= pointer;
  end

  always @(*) begin
    case (form_pointer)
      2'd0: begin
        low_chunk = read_data[31:0];
        next_chunk = read_data[63:32];
      end
      2'd1: begin
        low_chunk = read_data[63:32];
        next_chunk = read_data[95:64];
      end
      2'd2: begin
        low_chunk = read_data[95:64];
        next_chunk = read_data[127:96];
      end
      default: begin
        low_chunk = read_data[127:96];
        next_chunk = read_data[127:96];
      end
    endcase
  end

  always @(posedge clk) begin
    if (form_hold) begin
      held_chunk <= low_chunk;
    end
  end

  assign beat = form_carry ? {low_chunk, held_chunk} : {next_chunk, low_chunk};

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------
  // Three entries cover the two cycles from a read to the beat entering the
  // queue, since a read is issued on the count before the port's last pop.
  wire [191:0] queue_data;
  reg  [2:0]  queue_last;
  reg  [1:0]  write_slot;
  reg  [1:0]  read_slot;
  reg  [1:0]  count;
  wire        output_load;
  wire        pop;
  wire [2:0]  slot_clk;
  genvar      s;

  assign credit = ({1'b0, count} + {2'd0, form_valid}) <= 3'd2;
  assign output_load = rpt_ready | ~rpt_valid;
  assign pop = output_load & (count != 2'd0);

  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      bfe_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (form_valid && write_slot == s),
        .test_enable (gate_test),
        .gated_clk   (slot_clk[s])
      );
      reg [63:0] entry;
      always @(posedge slot_clk[s]) begin
        entry <= beat;
      end
      assign queue_data[s*64 +: 64] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_last <= 3'b000;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      if (form_valid) begin
        queue_last[write_slot] <= form_last;
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + {1'b0, form_valid} - {1'b0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // rpt_ready reaches only this clock gate and the queue pointers. The
  // register falls on the first edge of rst_n, one cycle before the logic.
  wire port_clk;

  bfe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (output_load | ~port_rst_n),
    .test_enable (gate_test),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else begin
      rpt_valid <= (count != 2'd0);
      rpt_last <= (count != 2'd0) & queue_last[read_slot];
    end
  end

  always @(posedge port_clk) begin
    rpt_data <= queue_data[read_slot*64 +: 64];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rpt_valid & rpt_last & rpt_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Report time, from the edge that accepts beat 455 to the last report beat
  // ---------------------------------------------------------------------------
  reg        timing;
  reg [15:0] elapsed;

  always @(posedge clk) begin
    if (!rst_n) begin
      timing <= 1'b0;
      elapsed <= 16'd0;
      report_cycles <= 16'd0;
      soundings <= 16'd0;
    end else begin
      if (complete) begin
        timing <= 1'b1;
        elapsed <= 16'd1;
      end else if (done) begin
        timing <= 1'b0;
      end else if (timing && elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
      if (done) begin
        report_cycles <= elapsed;
        soundings <= soundings + 16'd1;
      end
    end
  end

  assign overrun = done & (elapsed > 16'd14000);

  // ---------------------------------------------------------------------------
  // Tile occupancy, from the first H beat to the last report beat
  // ---------------------------------------------------------------------------
  // Each sample of busy is tagged at the edge that takes it and added two
  // edges later, so the window ends are delayed by the same two stages.
  reg  [NUM_TILES-1:0] busy_sample;
  reg                  window;
  reg                  sample_tag;
  reg                  count_tag;
  reg  [4:0]           busy_count;
  reg  [23:0]          occupancy;
  reg  [1:0]           done_delay;
  reg  [4:0]           ones;
  integer              i;

  always @(*) begin
    ones = 5'd0;
    for (i = 0; i < NUM_TILES; i = i + 1) begin
      ones = ones + {4'd0, busy_sample[i]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_sample <= {NUM_TILES{1'b0}};
      window <= 1'b0;
      sample_tag <= 1'b0;
      count_tag <= 1'b0;
      busy_count <= 5'd0;
      occupancy <= 24'd0;
      done_delay <= 2'b00;
      tile_cycles <= 24'd0;
    end else begin
      busy_sample <= tile_busy;
      sample_tag <= (start | window) & ~done & ~abort;
      count_tag <= sample_tag;
      busy_count <= ones;
      done_delay <= {done_delay[0], done};
      if (start) begin
        window <= 1'b1;
      end else if (done || abort) begin
        window <= 1'b0;
      end
      if (start) begin
        occupancy <= 24'd0;
      end else if (count_tag) begin
        occupancy <= occupancy + {19'd0, busy_count};
      end
      if (done_delay[1]) begin
        tile_cycles <= occupancy;
      end
    end
  end

endmodule
