// Detector read sequencer, prefetch buffer, unpack and output port of the held pair.
module rsb_detector_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // DETECTOR PORT
  output logic        det_valid,
  input  logic        det_ready,
  output logic [47:0] det_data,
  output logic        det_last,

  // READ REQUESTS AND DATA
  output logic        det_rd_valid,
  output logic        det_rd_pair,
  output logic [1:0]  det_rd_bank,
  output logic [10:0] det_rd_addr,
  input  logic [38:0] det_a_data,
  input  logic [38:0] det_b_data,
  input  logic        det_rd_data_valid,

  // SLOT MANAGER
  input  logic        held_valid,
  input  logic        held_pair,
  input  logic        head_load,
  output logic        head_ready,
  input  logic        redetect_accept,
  output logic        iteration_running,
  output logic        redetect_queued,

  // PARITY ERRORS
  output logic [1:0]  par_err_valid,
  output logic [1:0]  par_err_pair,
  output logic [25:0] par_err_word
);

  // A freed entry is refilled 8 cycles later, in which the unpack uses 5.3 words, so 6 entries are the least that
  // streams without a bubble. Eight keep the pointers binary and leave two entries of margin.
  localparam int DEPTH = 8;
  localparam logic [3:0] DEPTH_COUNT = 4'd8;
  localparam logic [12:0] LAST_WORD = 13'd6143;
  localparam logic [13:0] LAST_BEAT = 14'd9215;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Nothing held, a new hold and reset all empty the path and restart it at word 0.
  logic flush;

  assign flush = reset_q || !held_valid || head_load;

  // DATA PATH CLOCK GATE
  logic path_enable;
  logic path_clk;

  always_ff @(posedge clk) begin
    path_enable <= reset || reset_q || held_valid;
  end

  rsb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  // READ SEQUENCER
  logic [3:0]  credit;                  // buffer entries not yet claimed by a read
  logic        read_first;
  logic        read_go;
  logic        word_pop;
  logic [1:0]  next_bank;
  logic [10:0] next_addr;
  logic        det_rd_valid_q;
  logic        det_rd_pair_q;
  logic [1:0]  det_rd_bank_q;
  logic [10:0] det_rd_addr_q;

  assign read_go = !flush && (credit != 4'd0);

  always_comb begin
    if (read_first) begin
      next_bank = 2'd0;
      next_addr = 11'd0;
    end else if (det_rd_bank_q == 2'd2) begin
      next_bank = 2'd0;
      next_addr = det_rd_addr_q + 11'd1;
    end else begin
      next_bank = det_rd_bank_q + 2'd1;
      next_addr = det_rd_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      credit <= DEPTH_COUNT;
      read_first <= 1'b1;
      det_rd_valid_q <= 1'b0;
      det_rd_bank_q <= 2'd0;
      det_rd_addr_q <= 11'd0;
    end else begin
      credit <= credit - {3'd0, read_go} + {3'd0, word_pop};
      det_rd_valid_q <= read_go;
      if (read_go) begin
        read_first <= 1'b0;
        det_rd_bank_q <= next_bank;
        det_rd_addr_q <= next_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      det_rd_pair_q <= 1'b0;
    end else begin
      det_rd_pair_q <= held_pair;
    end
  end

  assign det_rd_valid = det_rd_valid_q;
  assign det_rd_pair = det_rd_pair_q;
  assign det_rd_bank = det_rd_bank_q;
  assign det_rd_addr = det_rd_addr_q;

  // READS IN FLIGHT
  // Data of a read presented before a flush comes back after it and is dropped.
  logic [3:0] in_flight;
  logic       arrival;

  always_ff @(posedge clk) begin
    if (flush) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= {in_flight[2:0], det_rd_valid_q};
    end
  end

  assign arrival = det_rd_data_valid && in_flight[3];

  // RECEIVE REGISTER
  logic        rx_valid;
  logic [38:0] rx_a;
  logic [38:0] rx_b;
  logic [12:0] rx_word;
  logic [12:0] arrival_word;

  always_ff @(posedge clk) begin
    if (flush) begin
      rx_valid <= 1'b0;
      rx_word <= 13'd0;
      arrival_word <= 13'd0;
    end else begin
      rx_valid <= arrival;
      if (arrival) begin
        rx_word <= arrival_word;
        if (arrival_word == LAST_WORD) begin
          arrival_word <= 13'd0;
        end else begin
          arrival_word <= arrival_word + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge path_clk) begin
    if (reset_q) begin
      rx_a <= '0;
      rx_b <= '0;
    end else if (arrival) begin
      rx_a <= det_a_data;
      rx_b <= det_b_data;
    end
  end

  // PARITY CHECK
  logic [2:0] parity_a;
  logic [2:0] parity_b;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      parity_a[k] = ^rx_a[12*k +: 12];
      parity_b[k] = ^rx_b[12*k +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      par_err_valid <= 2'b00;
      par_err_pair <= 2'b00;
      par_err_word <= '0;
    end else begin
      par_err_valid[0] <= rx_valid && !flush && (parity_a != rx_a[38:36]);
      par_err_valid[1] <= rx_valid && !flush && (parity_b != rx_b[38:36]);
      par_err_pair <= {det_rd_pair_q, det_rd_pair_q};
      par_err_word <= {rx_word, rx_word};
    end
  end

  // PREFETCH BUFFER
  logic [35:0] buffer_a [DEPTH];
  logic [35:0] buffer_b [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        buffer_write;

  assign buffer_write = rx_valid && !flush;

  always_ff @(posedge path_clk) begin
    if (reset_q) begin
      for (int i = 0; i < DEPTH; i++) begin
        buffer_a[i] <= '0;
        buffer_b[i] <= '0;
      end
    end else if (buffer_write) begin
      buffer_a[write_pointer] <= rx_a[35:0];
      buffer_b[write_pointer] <= rx_b[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (word_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, buffer_write} - {3'd0, word_pop};
    end
  end

  // UNPACK
  // Three beats take two words: lanes 0-3 of the first, lanes 4-5 and 0-1 across both, lanes 2-5 of the second.
  logic [1:0]  phase;
  logic [13:0] beat_index;
  logic [35:0] head_a;
  logic [35:0] head_b;
  logic [11:0] second_a;
  logic [11:0] second_b;
  logic [23:0] beat_a;
  logic [23:0] beat_b;
  logic [47:0] beat_data;
  logic        beat_last;
  logic        beat_available;
  logic        push;
  logic        skid_valid;

  assign head_a = buffer_a[read_pointer];
  assign head_b = buffer_b[read_pointer];
  assign second_a = buffer_a[read_pointer + 3'd1][11:0];
  assign second_b = buffer_b[read_pointer + 3'd1][11:0];

  always_comb begin
    case (phase)
      2'd1: begin
        beat_a = {second_a[11:0], head_a[35:24]};
        beat_b = {second_b[11:0], head_b[35:24]};
      end
      2'd2: begin
        beat_a = head_a[35:12];
        beat_b = head_b[35:12];
      end
      default: begin
        beat_a = head_a[23:0];
        beat_b = head_b[23:0];
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[12*k +: 6] = beat_a[6*k +: 6];
      beat_data[12*k + 6 +: 6] = beat_b[6*k +: 6];
    end
  end

  assign beat_last = beat_index == LAST_BEAT;
  assign beat_available = (phase == 2'd1) ? (count >= 4'd2) : (count != 4'd0);
  assign push = !flush && beat_available && !skid_valid;
  assign word_pop = push && (phase != 2'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      phase <= 2'd0;
      beat_index <= 14'd0;
    end else if (push) begin
      if (phase == 2'd2) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
      if (beat_last) begin
        beat_index <= 14'd0;
      end else begin
        beat_index <= beat_index + 14'd1;
      end
    end
  end

  // OUTPUT STAGE
  // An output register and one skid entry, so det_ready only steers the output register.
  logic        out_valid;
  logic        out_last;
  logic [47:0] out_data;
  logic        skid_last;
  logic [47:0] skid_data;
  logic        det_valid_q;
  logic        pop;
  logic        out_valid_next;

  assign pop = det_valid_q && det_ready;
  assign out_valid_next = !flush && (pop ? (skid_valid || push) : (out_valid || push));

  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      if (pop && skid_valid) begin
        out_last <= skid_last;
        skid_valid <= 1'b0;
      end else if ((pop || !out_valid) && push) begin
        out_last <= beat_last;
      end else if (push) begin
        skid_last <= beat_last;
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge path_clk) begin
    if (reset_q) begin
      out_data <= '0;
      skid_data <= '0;
    end else if (pop && skid_valid) begin
      out_data <= skid_data;
    end else if ((pop || !out_valid) && push) begin
      out_data <= beat_data;
    end else if (push) begin
      skid_data <= beat_data;
    end
  end

  // ITERATIONS
  // A redetect decided in the cycle that takes det_last continues at once, as if it had been queued.
  logic pop_last;
  logic running;
  logic queued;
  logic running_next;
  logic queued_next;

  assign pop_last = pop && out_last;

  always_comb begin
    running_next = running;
    queued_next = queued;
    if (pop_last) begin
      if (queued || redetect_accept) begin
        queued_next = 1'b0;
      end else begin
        running_next = 1'b0;
      end
    end else if (redetect_accept) begin
      if (running) begin
        queued_next = 1'b1;
      end else begin
        running_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      running <= 1'b0;
      queued <= 1'b0;
    end else begin
      running <= running_next;
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    det_valid_q <= !reset && !flush && out_valid_next && running_next;
  end

  assign det_valid = det_valid_q;
  assign det_data = out_data;
  assign det_last = out_last;
  assign iteration_running = running;
  assign redetect_queued = queued;

  // HEAD STATUS
  always_ff @(posedge clk) begin
    if (flush) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= skid_valid && (count == DEPTH_COUNT);
    end
  end

endmodule
