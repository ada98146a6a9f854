// Reader B realignment: reads raw words behind ingest, filters them and writes the aligned words back in place.
module rsb_realign #(
  parameter int TAPS = 6,
  parameter int SEQ_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 abort,
  input  logic [16*TAPS*8-1:0] coeff_active,
  input  logic                 gen_active,
  input  logic                 sector_valid,
  input  logic                 sector_abandon,
  input  logic                 sector_end,
  input  logic                 sector_pair,
  input  logic [6:0]           sector_offset,
  input  logic [SEQ_BITS-1:0]  sector_seq,
  input  logic                 sector_gen,
  input  logic                 fill_active,
  input  logic                 fill_pair,
  input  logic [SEQ_BITS-1:0]  fill_seq,
  input  logic [12:0]          fill_word_limit,
  input  logic [8:0]           fill_timing_limit,
  input  logic                 ing_b_next_valid,
  input  logic                 ing_b_next_pair,
  input  logic [1:0]           ing_b_next_bank,
  input  logic                 ing_t_next_valid,
  input  logic                 ing_t_next_pair,
  input  logic [38:0]          rd_data,
  input  logic                 rd_data_valid,
  input  logic [63:0]          trd_data,
  input  logic                 trd_data_valid,
  output logic                 rd_valid,
  output logic                 rd_pair,
  output logic [1:0]           rd_bank,
  output logic [10:0]          rd_addr,
  output logic                 wr_valid,
  output logic                 wr_pair,
  output logic [1:0]           wr_bank,
  output logic [10:0]          wr_addr,
  output logic [38:0]          wr_data,
  output logic                 trd_valid,
  output logic                 trd_pair,
  output logic [7:0]           trd_addr,
  output logic                 align_done,
  output logic                 align_done_pair,
  output logic [1:0]           busy_gen_valid,
  output logic                 par_err_valid,
  output logic                 par_err_pair,
  output logic [12:0]          par_err_word,
  output logic                 busy
);

  localparam logic [12:0] WORDS = 13'd6144;
  localparam logic [12:0] LAST_WORD = 13'd6143;
  localparam logic [8:0]  BLOCKS = 9'd288;
  localparam int          RAW_DEPTH = 8;
  localparam int          TIMING_DEPTH = 4;
  localparam int          OUT_DEPTH = 12;
  localparam logic [3:0]  FLUSH_CYCLES = 4'd8;
  localparam logic [2:0]  SWITCH_WAIT = 3'd4;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // FLUSH AFTER RESET OR ABORT
  // Reads issued before an abort still return for a few cycles, so their data is dropped until the count runs out.
  logic [3:0] flush_count;
  logic       flushing;
  logic       clear;
  logic       soft_clear;
  logic       pipe_clear;

  assign clear = reset_q | abort;
  assign pipe_clear = clear | soft_clear;
  assign flushing = flush_count != 4'd0;

  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      flush_count <= FLUSH_CYCLES;
    end else if (flushing) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // SECTOR QUEUE
  // Each sector is matched to ingest's progress by pair and sequence number. Ingest shows the latest sector whose
  // start mark it has presented. A descriptor reaches realign five cycles before its own start mark (six behind the
  // spare entry of ingest's B queue), and at most one first beat is taken a cycle, so a sector that realign waits for
  // is at most six sectors later than the one shown. An abandoned sector sends no stop mark and stays shown until the
  // next start mark. A sector whose fill realign saw end counts its fill as over for good within SWITCH_WAIT cycles,
  // before seven more sectors can be shown. Eight sequence numbers (SEQ_BITS = 3) therefore never let a descriptor
  // take the fill of another sector, stale or not, for its own.
  logic                current_valid;
  logic                current_pair;
  logic [6:0]          current_offset;
  logic [SEQ_BITS-1:0] current_seq;
  logic                current_gen;
  logic                current_fill_seen;
  logic                current_fill_full;
  logic [2:0]          current_switch_count;
  logic                current_ended;
  logic                queue_valid;
  logic                queue_pair;
  logic [6:0]          queue_offset;
  logic [SEQ_BITS-1:0] queue_seq;
  logic                queue_gen;
  logic                queue_fill_seen;
  logic                queue_fill_full;
  logic [2:0]          queue_switch_count;
  logic                queue_ended;
  logic                drain_valid;
  logic                drain_gen;
  logic                current_match;
  logic                queue_match;
  logic                new_match;
  logic                limits_full;
  logic                current_fill_done;
  logic                run;
  logic                front_done;
  logic                front_leaves;
  logic                last_write;
  logic                abandon_current;

  assign current_match = fill_active & (fill_pair == current_pair) & (fill_seq == current_seq);
  assign queue_match = fill_active & (fill_pair == queue_pair) & (fill_seq == queue_seq);
  assign new_match = fill_active & (fill_pair == sector_pair) & (fill_seq == sector_seq);

  assign limits_full = (fill_word_limit == WORDS) & (fill_timing_limit == BLOCKS);

  // A fill is over once its limits were seen full. A fill that ingest left for another sector before that counts as
  // over only SWITCH_WAIT cycles later, because ingest may still present the last staged words of the old sector. A
  // descriptor that arrives before ingest shows its sector waits, since the wait starts only after a match was seen.
  assign current_fill_done = current_fill_full | (current_switch_count == SWITCH_WAIT);

  assign run = current_valid & (current_gen == gen_active) & ~flushing & ~abandon_current;
  assign front_leaves = front_done | soft_clear;

  // SECTOR END AND ABANDONED SECTOR
  // The last beat (sector_end) and a first beat that abandons a sector (sector_abandon) both apply to the sector
  // being filled, which is the latest descriptor realign holds: the queued one if there is one, else the current
  // one. When the queue moves up in the same cycle, it applies to the new current one.
  // A sector completes only after its end (ISSUE SELECT), so a sector abandoned before its last beat never signals
  // align_done, even when all its words were written earlier. A queued abandoned sector is simply overwritten by
  // the next descriptor. A running one stops issuing and is cleared like an abort once the previous sector's last
  // words are written, so that none of its words can land on top of the next sector's ingest.
  logic mark_moving;                    // the mark applies to the sector that moves from the queue to current
  logic mark_current;                   // the mark applies to the current sector, which stays

  assign mark_moving = queue_valid & front_leaves;
  assign mark_current = ~queue_valid & current_valid & ~front_leaves;

  always_ff @(posedge clk) begin
    if (clear) begin
      abandon_current <= 1'b0;
    end else if (sector_abandon & (mark_moving | mark_current)) begin
      abandon_current <= 1'b1;
    end else if (front_leaves) begin
      abandon_current <= 1'b0;
    end
  end

  assign soft_clear = abandon_current & ~drain_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
      current_pair <= 1'b0;
      current_offset <= 7'd0;
      current_seq <= '0;
      current_gen <= 1'b0;
      current_fill_seen <= 1'b0;
      current_fill_full <= 1'b0;
      current_switch_count <= 3'd0;
      current_ended <= 1'b0;
      queue_valid <= 1'b0;
      queue_pair <= 1'b0;
      queue_offset <= 7'd0;
      queue_seq <= '0;
      queue_gen <= 1'b0;
      queue_fill_seen <= 1'b0;
      queue_fill_full <= 1'b0;
      queue_switch_count <= 3'd0;
      queue_ended <= 1'b0;
      drain_valid <= 1'b0;
      drain_gen <= 1'b0;
    end else begin
      current_fill_seen <= current_fill_seen | current_match;
      current_fill_full <= current_fill_full | (current_match & limits_full);
      if (current_fill_seen & ~current_match & (current_switch_count != SWITCH_WAIT)) begin
        current_switch_count <= current_switch_count + 3'd1;
      end
      current_ended <= current_ended | (sector_end & mark_current);
      queue_fill_seen <= queue_fill_seen | queue_match;
      queue_fill_full <= queue_fill_full | (queue_match & limits_full);
      if (queue_fill_seen & ~queue_match & (queue_switch_count != SWITCH_WAIT)) begin
        queue_switch_count <= queue_switch_count + 3'd1;
      end
      queue_ended <= queue_ended | (sector_end & queue_valid);

      if (front_leaves) begin
        current_valid <= queue_valid;
        current_pair <= queue_pair;
        current_offset <= queue_offset;
        current_seq <= queue_seq;
        current_gen <= queue_gen;
        current_fill_seen <= queue_fill_seen | queue_match;
        current_fill_full <= queue_fill_full | (queue_match & limits_full);
        current_switch_count <= queue_switch_count;
        if (queue_fill_seen & ~queue_match & (queue_switch_count != SWITCH_WAIT)) begin
          current_switch_count <= queue_switch_count + 3'd1;
        end
        current_ended <= queue_ended | (sector_end & queue_valid);
        queue_valid <= 1'b0;
        drain_valid <= front_done;
        drain_gen <= current_gen;
      end else if (last_write) begin
        drain_valid <= 1'b0;
      end

      if (sector_valid) begin
        if (~current_valid | (front_leaves & ~queue_valid)) begin
          current_valid <= 1'b1;
          current_pair <= sector_pair;
          current_offset <= sector_offset;
          current_seq <= sector_seq;
          current_gen <= sector_gen;
          current_fill_seen <= new_match;
          current_fill_full <= new_match & limits_full;
          current_switch_count <= 3'd0;
          current_ended <= 1'b0;
        end else begin
          queue_valid <= 1'b1;
          queue_pair <= sector_pair;
          queue_offset <= sector_offset;
          queue_seq <= sector_seq;
          queue_gen <= sector_gen;
          queue_fill_seen <= new_match;
          queue_fill_full <= new_match & limits_full;
          queue_switch_count <= 3'd0;
          queue_ended <= 1'b0;
        end
      end
    end
  end

  // SECTOR STATUS
  always_ff @(posedge clk) begin
    if (clear) begin
      busy_gen_valid <= 2'b00;
      busy <= 1'b0;
    end else begin
      busy_gen_valid[0] <= (current_valid & ~current_gen) | (queue_valid & ~queue_gen) | (drain_valid & ~drain_gen);
      busy_gen_valid[1] <= (current_valid & current_gen) | (queue_valid & queue_gen) | (drain_valid & drain_gen);
      busy <= current_valid | queue_valid | drain_valid;
    end
  end

  // OUTPUT BUFFER STATE
  logic [40:0] out_entry [OUT_DEPTH];   // {last, pair, word}
  logic [3:0]  out_write_pointer;
  logic [3:0]  out_read_pointer;        // oldest word not yet written
  logic [3:0]  out_second_pointer;      // the word after it
  logic [3:0]  out_third_pointer;
  logic [3:0]  out_count;               // words not yet written
  logic [3:0]  out_reserved;            // words issued and not yet written
  logic [1:0]  write_bank;              // bank and row of the oldest word not yet written
  logic [10:0] write_addr;
  logic [1:0]  write_bank_next;
  logic [10:0] write_addr_next;
  logic        write_skipped;           // the word after the oldest was written ahead of it
  logic        write_go;
  logic        head_pair;
  logic        head_last;
  logic        second_last;

  assign out_second_pointer = (out_read_pointer == 4'(OUT_DEPTH - 1)) ? 4'd0 : out_read_pointer + 4'd1;
  assign out_third_pointer = (out_second_pointer == 4'(OUT_DEPTH - 1)) ? 4'd0 : out_second_pointer + 4'd1;
  assign head_pair = out_entry[out_read_pointer][39];
  assign head_last = out_entry[out_read_pointer][40];
  assign second_last = out_entry[out_second_pointer][40];
  assign write_bank_next = (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
  assign write_addr_next = (write_bank == 2'd2) ? write_addr + 11'd1 : write_addr;

  // READ AND WRITE ORDER
  // Ingest writes two words in three cycles into rotating banks. A stream of reads or writes in word order that meets
  // ingest's bank waits a cycle and falls into step with ingest: after ingest's idle cycle it meets ingest's next word
  // again, and it never passes 2/3 of a word a cycle. So a read or a write may take the word after its oldest one
  // first and the passed one in the following cycle, which lets it pass ingest's bank and catch up. A write never
  // goes ahead across the last word of a sector, so the last word is always the last one written.
  logic [12:0] read_word;               // oldest word not yet read
  logic [1:0]  read_bank;
  logic [10:0] read_addr;
  logic [1:0]  read_bank_next;
  logic [10:0] read_addr_next;
  logic        read_skipped;            // read_word + 1 was read ahead of read_word
  logic [3:0]  raw_reserved;            // reads issued and not yet taken into the window
  logic        ingest_on_read;
  logic        ingest_on_next;
  logic        read_allowed;
  logic        next_allowed;
  logic        read_in_order;
  logic        read_ahead;
  logic        ingest_on_write;
  logic        ingest_on_write_next;
  logic        write_in_order;
  logic        write_ahead;
  logic [1:0]  write_select_bank;

  assign read_bank_next = (read_bank == 2'd2) ? 2'd0 : read_bank + 2'd1;
  assign read_addr_next = (read_bank == 2'd2) ? read_addr + 11'd1 : read_addr;

  assign ingest_on_read = ing_b_next_valid & (ing_b_next_pair == current_pair) & (ing_b_next_bank == read_bank);
  assign ingest_on_next = ing_b_next_valid & (ing_b_next_pair == current_pair) & (ing_b_next_bank == read_bank_next);
  assign read_allowed = current_fill_done | (current_match & (read_word < fill_word_limit));
  assign next_allowed = current_fill_done | (current_match & (read_word + 13'd1 < fill_word_limit));

  assign ingest_on_write = ing_b_next_valid & (ing_b_next_pair == head_pair) & (ing_b_next_bank == write_bank);
  assign ingest_on_write_next = ing_b_next_valid & (ing_b_next_pair == head_pair)
                              & (ing_b_next_bank == write_bank_next);

  // READ AND WRITE SELECT
  // Each cycle takes the most accesses it can: a read and a write in two banks that ingest leaves free, else one of
  // them. Among equal counts it prefers words in order, the write's first, so that a word is taken ahead only where it
  // gains an access, then a write owed after its successor, then the read. Behind ingest in the same pair this reads
  // and writes 11/12 of a word a cycle, where a fixed priority (the read first, or the write first) lets the read,
  // the write and ingest's writes settle into 2/3 of a word a cycle each, the ingest rate.
  logic        read_order_ok;           // the oldest unread word (or the one owed) can be read
  logic        read_ahead_ok;           // the word after it can be read ahead
  logic        write_order_ok;          // the oldest unwritten word can be written
  logic        write_ahead_ok;          // the word after it can be written ahead
  logic        shared;                  // the read and the write are in the same pair
  logic        both_order;
  logic        read_ahead_write_order;
  logic        read_order_write_ahead;
  logic        both_ahead;
  logic        read_go;
  logic        ahead_go;
  logic        order_go;
  logic [1:0]  select_bank;
  logic [10:0] select_addr;

  assign read_order_ok = run
                       & (read_word != WORDS)
                       & read_allowed
                       & (raw_reserved != 4'(RAW_DEPTH))
                       & ~ingest_on_read;

  assign read_ahead_ok = run
                       & ~read_skipped
                       & (read_word != LAST_WORD)
                       & (read_word != WORDS)
                       & next_allowed
                       & (raw_reserved < 4'(RAW_DEPTH - 1))
                       & ~ingest_on_next;

  assign write_order_ok = (out_count != 4'd0) & ~flushing & ~ingest_on_write;

  assign write_ahead_ok = ~write_skipped
                        & (out_count >= 4'd2)
                        & ~flushing
                        & ~ingest_on_write_next
                        & ~head_last
                        & ~second_last;

  assign shared = head_pair == current_pair;
  assign both_order = read_order_ok & write_order_ok & ~(shared & (read_bank == write_bank));
  assign read_ahead_write_order = read_ahead_ok & write_order_ok & ~(shared & (read_bank_next == write_bank));
  assign read_order_write_ahead = read_order_ok & write_ahead_ok & ~(shared & (read_bank == write_bank_next));
  assign both_ahead = read_ahead_ok & write_ahead_ok & ~(shared & (read_bank == write_bank));

  always_comb begin
    read_in_order = 1'b0;
    read_ahead = 1'b0;
    write_in_order = 1'b0;
    write_ahead = 1'b0;
    if (both_order) begin
      read_in_order = 1'b1;
      write_in_order = 1'b1;
    end else if (read_ahead_write_order) begin
      read_ahead = 1'b1;
      write_in_order = 1'b1;
    end else if (read_order_write_ahead) begin
      read_in_order = 1'b1;
      write_ahead = 1'b1;
    end else if (both_ahead) begin
      read_ahead = 1'b1;
      write_ahead = 1'b1;
    end else if (write_order_ok & write_skipped) begin
      write_in_order = 1'b1;
    end else if (read_order_ok) begin
      read_in_order = 1'b1;
    end else if (write_order_ok) begin
      write_in_order = 1'b1;
    end else if (read_ahead_ok) begin
      read_ahead = 1'b1;
    end else if (write_ahead_ok) begin
      write_ahead = 1'b1;
    end
  end

  assign write_go = write_in_order | write_ahead;
  assign write_select_bank = write_ahead ? write_bank_next : write_bank;
  assign last_write = write_in_order & head_last;

  assign read_go = read_in_order | read_ahead;
  assign order_go = read_in_order;
  assign ahead_go = read_ahead;
  assign select_bank = read_in_order ? read_bank : read_bank_next;
  assign select_addr = read_in_order ? read_addr : read_addr_next;

  // TIMING FETCH SELECT
  logic [8:0]  fetch_block;
  logic [2:0]  timing_reserved;         // rows requested and not yet consumed
  logic        fetch_allowed;
  logic        fetch_go;

  assign fetch_allowed = current_fill_done | (current_match & (fetch_block < fill_timing_limit));

  assign fetch_go = run
                  & (fetch_block != BLOCKS)
                  & fetch_allowed
                  & (timing_reserved != 3'(TIMING_DEPTH))
                  & ~(ing_t_next_valid & (ing_t_next_pair == current_pair));

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_valid <= 1'b0;
      rd_pair <= 1'b0;
      rd_bank <= 2'd0;
      rd_addr <= 11'd0;
      trd_valid <= 1'b0;
      trd_pair <= 1'b0;
      trd_addr <= 8'd0;
    end else begin
      rd_valid <= read_go;
      rd_pair <= current_pair;
      rd_bank <= select_bank;
      rd_addr <= select_addr;
      trd_valid <= fetch_go;
      trd_pair <= current_pair;
      trd_addr <= {1'b0, fetch_block[8:2]};
    end
  end

  // RETURN ORDER
  // Reads return in the order they were issued. The tag of each read says whether it was in order, ahead of the
  // oldest unread word, or that word taken late.
  localparam logic [1:0] TAG_ORDER = 2'd0;
  localparam logic [1:0] TAG_AHEAD = 2'd1;
  localparam logic [1:0] TAG_LATE = 2'd2;

  logic [1:0]  flight_tag [RAW_DEPTH];
  logic [2:0]  flight_write_pointer;
  logic [2:0]  flight_read_pointer;
  logic [1:0]  issue_tag;
  logic [1:0]  return_tag;

  assign issue_tag = ahead_go ? TAG_AHEAD : (read_skipped ? TAG_LATE : TAG_ORDER);
  assign return_tag = flight_tag[flight_read_pointer];

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_tag[flight_write_pointer] <= issue_tag;
    end
  end

  // RAW WORD RETURN
  logic [12:0] return_count;            // words returned so far
  logic [15:0] return_count_position;
  logic [12:0] return_word;
  logic [15:0] return_position;
  logic [5:0]  reached;
  logic [35:0] return_masked;
  logic [2:0]  return_parity;
  logic        return_take;
  logic        parity_bad;

  assign return_take = rd_data_valid & ~flushing;

  always_comb begin
    case (return_tag)
      TAG_AHEAD: begin
        return_word = return_count + 13'd1;
        return_position = return_count_position + 16'd6;
      end
      TAG_LATE: begin
        return_word = return_count - 13'd1;
        return_position = return_count_position - 16'd6;
      end
      default: begin
        return_word = return_count;
        return_position = return_count_position;
      end
    endcase
  end

  // Positions that no B sample of this sector reaches read as zero and are not parity checked.
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic signed [17:0] position;
      logic signed [17:0] offset;
      position = $signed({2'b00, return_position + 16'(lane)});
      offset = $signed({{11{current_offset[6]}}, current_offset});
      reached[lane] = (position >= offset) & (position <= offset + 18'sd36863);
      return_masked[6*lane +: 6] = reached[lane] ? rd_data[6*lane +: 6] : 6'd0;
    end
    for (int pair = 0; pair < 3; pair++) begin
      return_parity[pair] = ^rd_data[12*pair +: 12];
    end
  end

  assign parity_bad = (return_parity != rd_data[38:36]) & (|reached);

  always_ff @(posedge clk) begin
    if (clear) begin
      par_err_valid <= 1'b0;
      par_err_pair <= 1'b0;
      par_err_word <= 13'd0;
    end else begin
      par_err_valid <= return_take & parity_bad;
      if (return_take & parity_bad) begin
        par_err_pair <= current_pair;
        par_err_word <= return_word;
      end
    end
  end

  // ISSUE POSITION
  logic        primed;                  // word 0 is in the window
  logic [12:0] issue_word;

  // RAW WORD BUFFER
  // Entry k holds the word whose index is k modulo RAW_DEPTH. Reads are reserved, so a word is never more than
  // RAW_DEPTH - 1 ahead of the word that the window takes next.
  logic [35:0]          raw_entry [RAW_DEPTH];
  logic [RAW_DEPTH-1:0] raw_present;
  logic [2:0]           raw_wanted;     // entry of the next word for the window
  logic [35:0]          raw_head;
  logic                 raw_head_present;
  logic                 raw_pop;

  assign raw_wanted = issue_word[2:0] + 3'(primed);
  assign raw_head = raw_entry[raw_wanted];
  assign raw_head_present = raw_present[raw_wanted];

  always_ff @(posedge clk) begin
    if (return_take) begin
      raw_entry[return_word[2:0]] <= return_masked;
    end
  end

  // TIMING WORD RETURN AND FIFO
  logic [15:0] timing_entry [TIMING_DEPTH];
  logic [1:0]  timing_write_pointer;
  logic [1:0]  timing_read_pointer;
  logic [2:0]  timing_count;
  logic [1:0]  return_lane;
  logic        timing_take;
  logic        timing_pop;

  assign timing_take = trd_data_valid & ~flushing;

  always_ff @(posedge clk) begin
    if (timing_take) begin
      timing_entry[timing_write_pointer] <= trd_data[16*return_lane +: 16];
    end
  end

  // ISSUE SELECT
  logic [6:0]  issue_offset;           // lane 0 position within its block
  logic [35:0] window_previous;
  logic [35:0] window_current;
  logic [35:0] window_next;
  logic        issue_last;
  logic        issue_spans;
  logic        issue_crosses;
  logic        raw_ready;
  logic        timing_ready;
  logic        prime_go;
  logic        issue_go;

  assign issue_last = issue_word == LAST_WORD;
  assign issue_spans = issue_offset > 7'd122;
  assign issue_crosses = issue_offset >= 7'd122;
  // The last word reads no raw word. It waits for the sector's last beat, so the land never comes before it.
  assign raw_ready = issue_last ? current_ended : raw_head_present;
  assign timing_ready = issue_spans ? (timing_count >= 3'd2) : (timing_count != 3'd0);
  assign window_next = issue_last ? 36'd0 : raw_head;

  assign prime_go = run & ~primed & raw_head_present;
  assign issue_go = run & primed & raw_ready & timing_ready & (out_reserved != 4'(OUT_DEPTH));
  assign front_done = issue_go & issue_last;
  assign raw_pop = prime_go | (issue_go & ~issue_last);
  assign timing_pop = issue_go & issue_crosses;

  always_ff @(posedge clk) begin
    if (prime_go) begin
      window_previous <= 36'd0;
      window_current <= raw_head;
    end else if (issue_go) begin
      window_previous <= window_current;
      window_current <= window_next;
    end
  end

  // FRONT END COUNTERS
  // Every counter of the front end starts again when the last word of a sector issues.
  always_ff @(posedge clk) begin
    if (pipe_clear | front_done) begin
      read_word <= 13'd0;
      read_bank <= 2'd0;
      read_addr <= 11'd0;
      raw_reserved <= 4'd0;
      read_skipped <= 1'b0;
      flight_write_pointer <= 3'd0;
      flight_read_pointer <= 3'd0;
      return_count <= 13'd0;
      return_count_position <= 16'd0;
      raw_present <= '0;
      fetch_block <= 9'd0;
      timing_reserved <= 3'd0;
      return_lane <= 2'd0;
      timing_write_pointer <= 2'd0;
      timing_read_pointer <= 2'd0;
      timing_count <= 3'd0;
      primed <= 1'b0;
      issue_word <= 13'd0;
      issue_offset <= 7'd0;
    end else begin
      if (order_go & read_skipped) begin
        read_word <= read_word + 13'd2;
        read_skipped <= 1'b0;
        if (read_bank == 2'd0) begin
          read_bank <= 2'd2;
        end else begin
          read_bank <= read_bank - 2'd1;
          read_addr <= read_addr + 11'd1;
        end
      end else if (order_go) begin
        read_word <= read_word + 13'd1;
        read_bank <= read_bank_next;
        read_addr <= read_addr_next;
      end
      if (ahead_go) begin
        read_skipped <= 1'b1;
      end
      raw_reserved <= raw_reserved + 4'(read_go) - 4'(raw_pop);
      if (read_go) begin
        flight_write_pointer <= flight_write_pointer + 3'd1;
      end

      if (return_take) begin
        return_count <= return_count + 13'd1;
        return_count_position <= return_count_position + 16'd6;
        flight_read_pointer <= flight_read_pointer + 3'd1;
      end
      for (int entry = 0; entry < RAW_DEPTH; entry++) begin
        if (return_take & (return_word[2:0] == 3'(entry))) begin
          raw_present[entry] <= 1'b1;
        end else if (raw_pop & (raw_wanted == 3'(entry))) begin
          raw_present[entry] <= 1'b0;
        end
      end

      if (fetch_go) begin
        fetch_block <= fetch_block + 9'd1;
      end
      timing_reserved <= timing_reserved + 3'(fetch_go) - 3'(timing_pop);
      if (timing_take) begin
        return_lane <= return_lane + 2'd1;
        timing_write_pointer <= timing_write_pointer + 2'd1;
      end
      if (timing_pop) begin
        timing_read_pointer <= timing_read_pointer + 2'd1;
      end
      timing_count <= timing_count + 3'(timing_take) - 3'(timing_pop);

      if (prime_go) begin
        primed <= 1'b1;
      end
      if (issue_go) begin
        issue_word <= issue_word + 13'd1;
        issue_offset <= issue_offset + 7'd6;
      end
    end
  end

  // FILTER
  logic        filter_valid;
  logic [35:0] filter_samples;
  logic [1:0]  filter_tag;

  rsb_realign_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk              (clk),
    .reset            (pipe_clear),
    .scan_en          (scan_en),
    .coeff_active     (coeff_active),
    .in_valid         (issue_go),
    .in_samples       ({window_next, window_current, window_previous}),
    .in_timing_first  (timing_entry[timing_read_pointer]),
    .in_timing_second (timing_entry[timing_read_pointer + 2'd1]),
    .in_offset        (issue_offset),
    .in_tag           ({issue_last, current_pair}),
    .out_valid        (filter_valid),
    .out_samples      (filter_samples),
    .out_tag          (filter_tag)
  );

  // PARITY AND OUTPUT BUFFER
  logic [2:0] out_parity;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      out_parity[pair] = ^filter_samples[12*pair +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      out_entry[out_write_pointer] <= {filter_tag, out_parity, filter_samples};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      out_write_pointer <= 4'd0;
      out_read_pointer <= 4'd0;
      out_count <= 4'd0;
      out_reserved <= 4'd0;
      write_bank <= 2'd0;
      write_addr <= 11'd0;
      write_skipped <= 1'b0;
    end else begin
      if (filter_valid) begin
        if (out_write_pointer == 4'(OUT_DEPTH - 1)) begin
          out_write_pointer <= 4'd0;
        end else begin
          out_write_pointer <= out_write_pointer + 4'd1;
        end
      end
      out_count <= out_count + 4'(filter_valid) - 4'(write_go);
      out_reserved <= out_reserved + 4'(issue_go) - 4'(write_go);

      // A word written ahead leaves the oldest word in place. The oldest word written late moves both on by two.
      if (write_ahead) begin
        write_skipped <= 1'b1;
      end else if (write_in_order) begin
        write_skipped <= 1'b0;
        out_read_pointer <= write_skipped ? out_third_pointer : out_second_pointer;
      end

      if (last_write) begin
        write_bank <= 2'd0;
        write_addr <= 11'd0;
      end else if (write_in_order & write_skipped) begin
        if (write_bank == 2'd0) begin
          write_bank <= 2'd2;
        end else begin
          write_bank <= write_bank - 2'd1;
          write_addr <= write_addr + 11'd1;
        end
      end else if (write_in_order) begin
        write_bank <= write_bank_next;
        write_addr <= write_addr_next;
      end
    end
  end

  // WRITE REGISTERS AND COMPLETION
  logic last_written;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_valid <= 1'b0;
      wr_pair <= 1'b0;
      wr_bank <= 2'd0;
      wr_addr <= 11'd0;
      wr_data <= 39'd0;
      last_written <= 1'b0;
      align_done <= 1'b0;
      align_done_pair <= 1'b0;
    end else begin
      wr_valid <= write_go;
      if (write_go) begin
        wr_pair <= head_pair;
        wr_bank <= write_select_bank;
        wr_addr <= write_ahead ? write_addr_next : write_addr;
        wr_data <= out_entry[write_ahead ? out_second_pointer : out_read_pointer][38:0];
      end
      last_written <= last_write;
      align_done <= last_written;
      align_done_pair <= wr_pair;
    end
  end

endmodule
