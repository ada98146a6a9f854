// Sector intake that packs both readers' samples and the timing words into macro writes.
module rsb_ingest #(
  parameter int SEQ_BITS = 3
) (
  input  logic        clk,
  input  logic        reset,

  // FRONT END
  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic [23:0] ing_a,
  input  logic [23:0] ing_b,
  input  logic [15:0] ing_timing,

  // CONTROL
  input  logic        ingest_enable,
  input  logic        parity_inject,
  input  logic [6:0]  offset_committed,
  input  logic        gen_commit,
  input  logic        bist_go,
  input  logic        bist_running,

  // ALLOCATION
  output logic        alloc_req,
  output logic        alloc_abandon,
  input  logic        alloc_pair,

  // SECTOR DESCRIPTOR TO REALIGN
  output logic        sector_valid,
  output logic        sector_abandon,
  output logic        sector_end,
  output logic        sector_pair,
  output logic [6:0]  sector_offset,
  output logic [SEQ_BITS-1:0] sector_seq,
  output logic        sector_gen,

  // SECTOR BEING RECEIVED
  output logic        filling,
  output logic        filling_pair,
  output logic        filling_gen,

  // PROGRESS OF PRESENTED WRITES
  output logic        fill_active,
  output logic        fill_pair,
  output logic [SEQ_BITS-1:0] fill_seq,
  output logic [12:0] fill_word_limit,
  output logic [8:0]  fill_timing_limit,
  output logic        ing_b_next_valid,
  output logic        ing_b_next_pair,
  output logic [1:0]  ing_b_next_bank,
  output logic        ing_t_next_valid,
  output logic        ing_t_next_pair,

  // WRITES TO THE BANK PORTS
  output logic        a_wr_valid,
  output logic        a_wr_pair,
  output logic [1:0]  a_wr_bank,
  output logic [10:0] a_wr_addr,
  output logic [38:0] a_wr_data,
  output logic        b_wr_valid,
  output logic        b_wr_pair,
  output logic [1:0]  b_wr_bank,
  output logic [10:0] b_wr_addr,
  output logic [38:0] b_wr_data,
  output logic        t_wr_valid,
  output logic        t_wr_pair,
  output logic [7:0]  t_wr_addr,
  output logic [63:0] t_wr_data
);

  localparam logic [13:0] LAST_BEAT = 14'd9215;
  localparam logic signed [13:0] LAST_WORD = 14'sd6143;
  localparam logic [12:0] WORDS = 13'd6144;
  localparam logic [8:0] TIMING_WORDS = 9'd288;

  // One queued write of the reader B stream, with the sector marks that move the progress outputs.
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        start;
    logic        stop;
    logic        pair;
    logic [SEQ_BITS-1:0] seq;
    logic [12:0] word;
    logic [1:0]  bank;
    logic [10:0] addr;
    logic [35:0] lanes;
  } b_entry_t;

  logic reset_q;
  logic clear;

  // PORT REGISTERS
  logic        in_valid_q;
  logic        in_first_q;
  logic [23:0] in_a_q;
  logic [23:0] in_b_q;
  logic [15:0] in_timing_q;
  logic        enable_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign clear = reset_q | bist_go;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_a_q <= '0;
      in_b_q <= '0;
      in_timing_q <= '0;
      enable_q <= 1'b0;
    end else begin
      in_valid_q <= ing_valid;
      in_first_q <= ing_first;
      in_a_q <= ing_a;
      in_b_q <= ing_b;
      in_timing_q <= ing_timing;
      enable_q <= ingest_enable & !bist_running & !bist_go;
    end
  end

  // STAGE 1: SECTOR AND BEAT COUNT
  logic        take;
  logic [13:0] beat;
  logic        beat_last;

  logic        in_sector_q;
  logic [13:0] beat_count_q;
  logic        pair_q;
  logic [6:0]  offset_q;
  logic        gen_q;
  logic [SEQ_BITS-1:0] seq_q;
  logic [SEQ_BITS-1:0] seq_next;

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [13:0] s1_beat;
  logic        s1_pair;
  logic [SEQ_BITS-1:0] s1_seq;
  logic [6:0]  s1_offset;
  logic [23:0] s1_a;
  logic [23:0] s1_b;
  logic [15:0] s1_timing;

  assign take = in_valid_q & enable_q & !bist_go & (in_first_q | in_sector_q);
  assign beat = in_first_q ? 14'd0 : beat_count_q;
  assign beat_last = beat == LAST_BEAT;

  // The slot manager answers in the same cycle, so the request comes straight from flops.
  assign alloc_req = in_valid_q & in_first_q & enable_q;
  assign alloc_abandon = in_sector_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_sector_q <= 1'b0;
      beat_count_q <= '0;
    end else if (take) begin
      in_sector_q <= !beat_last;
      beat_count_q <= beat + 14'd1;
    end
  end

  // Each sector takes the next sequence number, which realign matches against the progress outputs. The number
  // survives BIST so that realign never mistakes a new sector for an old one. Its width is argued in realign.
  assign seq_next = seq_q + SEQ_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pair_q <= 1'b0;
      offset_q <= '0;
      gen_q <= 1'b0;
      seq_q <= '0;
    end else if (take & in_first_q) begin
      pair_q <= alloc_pair;
      offset_q <= offset_committed;
      gen_q <= gen_commit;
      seq_q <= seq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= take;
      s1_first <= take & in_first_q;
      s1_last <= take & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_beat <= beat;
    s1_pair <= in_first_q ? alloc_pair : pair_q;
    s1_seq <= in_first_q ? seq_next : seq_q;
    s1_offset <= in_first_q ? offset_committed : offset_q;
    s1_a <= in_a_q;
    s1_b <= in_b_q;
    s1_timing <= in_timing_q;
  end

  // SECTOR OUTPUTS
  // sector_abandon comes with the descriptor of a sector whose first beat cut the previous one short, and sector_end
  // pulses when a sector's last beat is taken.
  always_ff @(posedge clk) begin
    if (clear) begin
      sector_valid <= 1'b0;
      sector_abandon <= 1'b0;
      sector_end <= 1'b0;
    end else begin
      sector_valid <= take & in_first_q;
      sector_abandon <= take & in_first_q & in_sector_q;
      sector_end <= take & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sector_pair <= 1'b0;
      sector_offset <= '0;
      sector_seq <= '0;
      sector_gen <= 1'b0;
    end else if (take & in_first_q) begin
      sector_pair <= alloc_pair;
      sector_offset <= offset_committed;
      sector_seq <= seq_next;
      sector_gen <= gen_commit;
    end
  end

  assign filling = in_sector_q;
  assign filling_pair = pair_q;
  assign filling_gen = gen_q;

  // STAGE 2: READER B START POSITION
  // Position d lies in word floor(d / 6), lane d mod 6. The biases keep every division unsigned, and the
  // divisions take two stages because they are only needed at a first beat.
  logic [7:0]  offset_biased;           // d + 66
  logic [4:0]  start_quotient_calc;     // floor(d / 6) + 11
  logic [2:0]  start_lane_calc;

  logic        p2_valid;
  logic        p2_first;
  logic        p2_last;
  logic [13:0] p2_beat;
  logic        p2_pair;
  logic [SEQ_BITS-1:0] p2_seq;
  logic [23:0] p2_a;
  logic [23:0] p2_b;
  logic [15:0] p2_timing;
  logic [4:0]  p2_start_quotient;
  logic [2:0]  p2_start_lane;
  logic [4:0]  start_word_biased;       // floor(d / 6) + 12

  assign offset_biased = {s1_offset[6], s1_offset} + 8'd66;
  assign start_quotient_calc = 5'(offset_biased / 8'd6);
  assign start_lane_calc = 3'(offset_biased % 8'd6);

  always_ff @(posedge clk) begin
    if (clear) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
    end else begin
      p2_valid <= s1_valid;
      p2_first <= s1_first;
      p2_last <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    p2_beat <= s1_beat;
    p2_pair <= s1_pair;
    p2_seq <= s1_seq;
    p2_a <= s1_a;
    p2_b <= s1_b;
    p2_timing <= s1_timing;
    p2_start_quotient <= start_quotient_calc;
    p2_start_lane <= start_lane_calc;
  end

  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [13:0]        s2_beat;
  logic               s2_pair;
  logic [SEQ_BITS-1:0] s2_seq;
  logic [23:0]        s2_a;
  logic [23:0]        s2_b;
  logic [15:0]        s2_timing;
  logic [2:0]         s2_start_lane;
  logic signed [13:0] s2_start_word;
  logic [1:0]         s2_start_bank;
  logic signed [11:0] s2_start_addr;

  assign start_word_biased = p2_start_quotient + 5'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= p2_valid;
      s2_first <= p2_first;
      s2_last <= p2_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_beat <= p2_beat;
    s2_pair <= p2_pair;
    s2_seq <= p2_seq;
    s2_a <= p2_a;
    s2_b <= p2_b;
    s2_timing <= p2_timing;
    s2_start_lane <= p2_start_lane;
    s2_start_word <= 14'(signed'({1'b0, p2_start_quotient})) - 14'sd11;
    s2_start_bank <= 2'(start_word_biased % 5'd3);
    s2_start_addr <= 12'(signed'({1'b0, start_word_biased / 5'd3})) - 12'sd4;
  end

  // STAGE 3: READER A PACKER
  // Beats 3m, 3m + 1 and 3m + 2 carry positions 12m to 12m + 11, so the second and third complete a word.
  logic [1:0]  a_phase_q;
  logic [23:0] a_hold_q;
  logic [1:0]  a_bank_q;
  logic [10:0] a_addr_q;

  logic [1:0]  a_phase;
  logic [1:0]  a_bank;
  logic [10:0] a_addr;
  logic        a_emit;
  logic [35:0] a_lanes;

  logic        a1_valid;
  logic        a1_pair;
  logic [1:0]  a1_bank;
  logic [10:0] a1_addr;
  logic [35:0] a1_lanes;

  assign a_phase = s2_first ? 2'd0 : a_phase_q;
  assign a_bank = s2_first ? 2'd0 : a_bank_q;
  assign a_addr = s2_first ? 11'd0 : a_addr_q;
  assign a_emit = s2_valid & (a_phase != 2'd0);
  assign a_lanes = (a_phase == 2'd1) ? {s2_a[11:0], a_hold_q} : {s2_a, a_hold_q[11:0]};

  always_ff @(posedge clk) begin
    if (clear) begin
      a_phase_q <= '0;
      a_hold_q <= '0;
      a_bank_q <= '0;
      a_addr_q <= '0;
    end else if (s2_valid) begin
      a_phase_q <= (a_phase == 2'd2) ? 2'd0 : a_phase + 2'd1;
      a_hold_q <= (a_phase == 2'd1) ? {12'd0, s2_a[23:12]} : s2_a;
      if (a_emit) begin
        a_bank_q <= (a_bank == 2'd2) ? 2'd0 : a_bank + 2'd1;
        a_addr_q <= (a_bank == 2'd2) ? a_addr + 11'd1 : a_addr;
      end else begin
        a_bank_q <= a_bank;
        a_addr_q <= a_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= a_emit;
    end
  end

  always_ff @(posedge clk) begin
    a1_pair <= s2_pair;
    a1_bank <= a_bank;
    a1_addr <= a_addr;
    a1_lanes <= a_lanes;
  end

  // STAGE 3: READER B PACKER
  // Sample i of the sector lands at position i + d. Lanes that no sample reaches stay zero, and words
  // outside the record are never written.
  logic [2:0]         b_lane_q;
  logic [35:0]        b_hold_q;
  logic signed [13:0] b_word_q;
  logic [1:0]         b_bank_q;
  logic signed [11:0] b_addr_q;

  logic [2:0]         b_lane;
  logic [35:0]        b_hold;
  logic signed [13:0] b_word;
  logic [1:0]         b_bank;
  logic signed [11:0] b_addr;
  logic [35:0]        b_current;        // word at b_word with this beat's samples added
  logic [35:0]        b_spill;          // samples that go on into the next word
  logic               b_complete;
  logic               b_spill_any;
  logic [35:0]        b_hold_next;
  logic signed [13:0] b_word_next;
  logic [1:0]         b_bank_next;
  logic signed [11:0] b_addr_next;
  logic               b_current_in_record;
  logic               b_following_in_record;
  logic               b_next_in_record;
  b_entry_t           b_current_entry;
  b_entry_t           b_flush_entry;
  b_entry_t           b_emit0;
  b_entry_t           b_emit1;

  assign b_lane = s2_first ? s2_start_lane : b_lane_q;
  assign b_hold = s2_first ? 36'd0 : b_hold_q;
  assign b_word = s2_first ? s2_start_word : b_word_q;
  assign b_bank = s2_first ? s2_start_bank : b_bank_q;
  assign b_addr = s2_first ? s2_start_addr : b_addr_q;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      b_current[6*lane +: 6] = b_hold[6*lane +: 6];
      b_spill[6*lane +: 6] = 6'd0;
      for (int sample = 0; sample < 4; sample++) begin
        if (32'(b_lane) + sample == lane) begin
          b_current[6*lane +: 6] = s2_b[6*sample +: 6];
        end
        if (32'(b_lane) + sample == lane + 6) begin
          b_spill[6*lane +: 6] = s2_b[6*sample +: 6];
        end
      end
    end
  end

  assign b_complete = b_lane >= 3'd2;
  assign b_spill_any = !b_complete | (b_lane >= 3'd3);
  assign b_hold_next = b_complete ? b_spill : b_current;
  assign b_word_next = b_complete ? b_word + 14'sd1 : b_word;
  assign b_bank_next = !b_complete ? b_bank : ((b_bank == 2'd2) ? 2'd0 : b_bank + 2'd1);
  assign b_addr_next = (b_complete & (b_bank == 2'd2)) ? b_addr + 12'sd1 : b_addr;
  // Compared against b_word alone, so no adder sits in front of the range check.
  assign b_current_in_record = (b_word >= 14'sd0) & (b_word <= LAST_WORD);
  assign b_following_in_record = (b_word >= -14'sd1) & (b_word <= LAST_WORD - 14'sd1);
  assign b_next_in_record = b_complete ? b_following_in_record : b_current_in_record;

  always_comb begin
    b_current_entry = '0;
    b_current_entry.valid = 1'b1;
    b_current_entry.write = b_complete & b_current_in_record;
    b_current_entry.pair = s2_pair;
    b_current_entry.seq = s2_seq;
    b_current_entry.word = 13'(b_word);
    b_current_entry.bank = b_bank;
    b_current_entry.addr = 11'(b_addr);
    b_current_entry.lanes = b_current;

    b_flush_entry = '0;
    b_flush_entry.valid = 1'b1;
    b_flush_entry.write = b_next_in_record;
    b_flush_entry.stop = 1'b1;
    b_flush_entry.pair = s2_pair;
    b_flush_entry.seq = s2_seq;
    b_flush_entry.word = 13'(b_word_next);
    b_flush_entry.bank = b_bank_next;
    b_flush_entry.addr = 11'(b_addr_next);
    b_flush_entry.lanes = b_hold_next;

    // The first beat always sends its start mark. The last beat may complete one word and flush another.
    b_emit0 = '0;
    b_emit1 = '0;
    if (s2_valid) begin
      if (s2_first) begin
        b_emit0 = b_current_entry;
        b_emit0.start = 1'b1;
      end else if (s2_last) begin
        if (b_complete & b_spill_any) begin
          b_emit0 = b_current_entry;
          b_emit1 = b_flush_entry;
        end else if (b_complete) begin
          b_emit0 = b_current_entry;
          b_emit0.stop = 1'b1;
        end else begin
          b_emit0 = b_flush_entry;
        end
      end else if (b_complete) begin
        b_emit0 = b_current_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      b_lane_q <= '0;
      b_hold_q <= '0;
      b_word_q <= '0;
      b_bank_q <= '0;
      b_addr_q <= '0;
    end else if (s2_valid) begin
      b_lane_q <= (b_lane >= 3'd2) ? b_lane - 3'd2 : b_lane + 3'd4;
      b_hold_q <= b_hold_next;
      b_word_q <= b_word_next;
      b_bank_q <= b_bank_next;
      b_addr_q <= b_addr_next;
    end
  end

  // READER B QUEUE
  // Only the last beat emits two entries, and every third beat emits none, so one spare entry is enough.
  b_entry_t b_spare_q;
  b_entry_t b1_q;
  b_entry_t b2_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      b_spare_q <= '0;
      b1_q <= '0;
    end else if (b_spare_q.valid) begin
      b1_q <= b_spare_q;
      b_spare_q <= b_emit0;
    end else begin
      b1_q <= b_emit0;
      b_spare_q <= b_emit1;
    end
  end

  // STAGE 3: TIMING ROW
  // The macro has no write mask, so every timing word rewrites its whole row from the collecting register.
  logic        t_sample;
  logic [8:0]  t_index;
  logic [47:0] t_collect_q;
  logic [47:0] t_base;
  logic [63:0] t_row;

  logic        t1_valid;
  logic        t1_pair;
  logic [SEQ_BITS-1:0] t1_seq;
  logic [8:0]  t1_index;
  logic [63:0] t1_row;

  assign t_sample = s2_valid & (s2_beat[4:0] == 5'd0);
  assign t_index = s2_beat[13:5];
  assign t_base = (t_index[1:0] == 2'd0) ? 48'd0 : t_collect_q;

  // Each lane is written at a constant offset. Yosys turns a variable part-select here into a partly out-of-range
  // select, which Verilator evaluates to zero, so the processed netlist would lose lanes 1 to 3 in simulation.
  always_comb begin
    t_row = {16'd0, t_base};
    for (int lane = 0; lane < 4; lane++) begin
      if (t_index[1:0] == 2'(lane)) begin
        t_row[16*lane +: 16] = s2_timing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      t_collect_q <= '0;
    end else if (t_sample) begin
      t_collect_q <= t_row[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= t_sample;
    end
  end

  always_ff @(posedge clk) begin
    t1_pair <= s2_pair;
    t1_seq <= s2_seq;
    t1_index <= t_index;
    t1_row <= t_row;
  end

  // PRESENTATION STAGE WITH PARITY
  // Bit 36 + k covers lanes 2k and 2k + 1.
  function automatic logic [2:0] word_parity(input logic [35:0] lanes);
    for (int k = 0; k < 3; k++) begin
      word_parity[k] = ^lanes[12*k +: 12];
    end
  endfunction

  logic [2:0]  b2_parity;
  logic [SEQ_BITS-1:0] t2_seq;
  logic [8:0]  t2_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      a_wr_valid <= 1'b0;
      b2_q <= '0;
      t_wr_valid <= 1'b0;
    end else begin
      a_wr_valid <= a1_valid;
      b2_q <= b1_q;
      t_wr_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_wr_pair <= a1_pair;
    a_wr_bank <= a1_bank;
    a_wr_addr <= a1_addr;
    a_wr_data <= {word_parity(a1_lanes) ^ {2'b00, parity_inject}, a1_lanes};
    b2_parity <= word_parity(b1_q.lanes);
    t_wr_pair <= t1_pair;
    t_wr_addr <= 8'(t1_index[8:2]);
    t_wr_data <= t1_row;
    t2_seq <= t1_seq;
    t2_index <= t1_index;
  end

  assign b_wr_valid = b2_q.valid & b2_q.write;
  assign b_wr_pair = b2_q.pair;
  assign b_wr_bank = b2_q.bank;
  assign b_wr_addr = b2_q.addr;
  assign b_wr_data = {b2_parity, b2_q.lanes};

  // LOOKAHEAD FOR REALIGN
  assign ing_b_next_valid = b1_q.valid & b1_q.write;
  assign ing_b_next_pair = b1_q.pair;
  assign ing_b_next_bank = b1_q.bank;
  assign ing_t_next_valid = t1_valid;
  assign ing_t_next_pair = t1_pair;

  // PROGRESS
  // Updated from the presented writes, so a limit only covers writes presented in an earlier cycle.
  logic [SEQ_BITS-1:0] timing_seq_q;
  logic [8:0]          timing_count_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_active <= 1'b0;
      fill_word_limit <= '0;
    end else if (b2_q.valid) begin
      if (b2_q.stop) begin
        fill_active <= 1'b0;
        fill_word_limit <= WORDS;
      end else if (b2_q.start) begin
        fill_active <= 1'b1;
        fill_word_limit <= b2_q.write ? b2_q.word + 13'd1 : 13'd0;
      end else if (b2_q.write) begin
        fill_word_limit <= b2_q.word + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_pair <= 1'b0;
      fill_seq <= '0;
    end else if (b2_q.valid & b2_q.start) begin
      fill_pair <= b2_q.pair;
      fill_seq <= b2_q.seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      timing_seq_q <= '0;
      timing_count_q <= '0;
    end else if (t_wr_valid) begin
      timing_seq_q <= t2_seq;
      timing_count_q <= t2_index + 9'd1;
    end
  end

  // Timing word 0 of a sector is presented no later than its start mark, so a sequence mismatch means
  // the sector shown is an earlier one whose timing words are all stored.
  assign fill_timing_limit = (timing_seq_q == fill_seq) ? timing_count_q : TIMING_WORDS;

endmodule
