// Control and status registers behind the ring handshake in the core clock domain.
module rsb_regs #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // RING HANDSHAKE
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [7:0]   ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         core_ack,
  output logic [1:0]   core_status,
  output logic [31:0]  core_rdata,

  // CONTROLS
  output logic         ingest_enable,
  output logic         parity_inject,
  output logic [6:0]   offset_committed,
  output logic         gen_commit,
  output logic         gen_active,
  output logic         coeff_load,
  output logic         coeff_stage_wr_valid,
  output logic [5:0]   coeff_stage_wr_index,
  output logic [31:0]  coeff_stage_wr_data,
  output logic [5:0]   coeff_stage_rd_index,
  output logic         bist_start_req,
  output logic [13:0]  bist_inject,
  output logic         clear_counters,

  // STATUS
  input  logic [31:0]  coeff_stage_rd_data,
  input  logic [1:0]   pair_filling,
  input  logic [3:0]   pair_align,
  input  logic [1:0]   pair_held,
  input  logic         iteration_running,
  input  logic         redetect_queued,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic         bist_refused,
  input  logic [13:0]  bist_fail,
  input  logic         refused_pulse,
  input  logic [2:0]   par_err_valid,
  input  logic [2:0]   par_err_pair,
  input  logic [38:0]  par_err_word,
  input  logic         fill_active,
  input  logic         fill_gen,
  input  logic [1:0]   realign_busy_gen,
  input  logic [335:0] access_count
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;
  localparam logic [1:0] STATUS_ILLEGAL = 2'd3;
  localparam logic [5:0] COEFF_WORDS = 6'(4 * TAPS);
  localparam logic [2:0] COMMIT_SETTLE = 3'd7;
  localparam logic [5:0] RESET_WINDOW = 6'd48;

  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_COMMAND = 4'h2;
  localparam logic [3:0] REG_OFFSET_STAGED = 4'h4;
  localparam logic [3:0] REG_BIST_INJECT = 4'h7;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // REQUEST SYNCHRONIZER
  logic req_sync;

  rsb_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .reset (reset_q),
    .d     (ring_req),
    .q     (req_sync)
  );

  // Every request that starts within RESET_WINDOW cycles after a core reset is answered "core in reset" and
  // not executed. The ring node sees the reset up to three ring cycles late and may abandon a request raised
  // in that time, so the core must not execute such a request either.
  logic [5:0] reset_count;
  logic       recent_reset;

  assign recent_reset = (reset_count != RESET_WINDOW);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      reset_count <= '0;
    end else if (recent_reset) begin
      reset_count <= reset_count + 6'd1;
    end
  end

  // HANDSHAKE STATE
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_SELECT,
    STATE_RESPOND,
    STATE_DONE
  } state_t;

  state_t state;
  logic   start;

  assign start = (state == STATE_IDLE) && req_sync;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          state <= STATE_RESPOND;
        end
        STATE_RESPOND: begin
          state <= STATE_DONE;
        end
        default: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  // Taken on the synchronized request. The ring holds these stable while its request is up.
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_in_reset;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      request_in_reset <= 1'b0;
    end else if (start) begin
      request_write <= ring_write;
      request_addr <= ring_addr;
      request_wdata <= ring_wdata;
      request_in_reset <= recent_reset;
    end
  end

  // DECODE
  logic decode_misc;
  logic decode_access;
  logic decode_coeff;
  logic decode_writable;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decode_misc <= 1'b0;
      decode_access <= 1'b0;
      decode_coeff <= 1'b0;
      decode_writable <= 1'b0;
      coeff_stage_rd_index <= '0;
    end else if (state == STATE_DECODE) begin
      decode_misc <= (request_addr[7:4] == 4'h0) && (request_addr[3:0] != 4'hF);
      decode_access <= (request_addr[7:4] == 4'h2) && (request_addr[3:0] < 4'd14);
      decode_coeff <= (request_addr[7:6] == 2'b01) && (request_addr[5:0] < COEFF_WORDS);
      decode_writable <= (request_addr == {4'h0, REG_CONTROL})
                      || (request_addr == {4'h0, REG_COMMAND})
                      || (request_addr == {4'h0, REG_OFFSET_STAGED})
                      || (request_addr == {4'h0, REG_BIST_INJECT})
                      || (request_addr[7:6] == 2'b01);
      coeff_stage_rd_index <= request_addr[5:0];
    end
  end

  // STATUS AND EVENT INPUTS
  logic [1:0]  pair_filling_q;
  logic [3:0]  pair_align_q;
  logic [1:0]  pair_held_q;
  logic        iteration_running_q;
  logic        redetect_queued_q;
  logic        bist_running_q;
  logic        bist_done_q;
  logic        bist_pass_q;
  logic        bist_refused_q;
  logic [13:0] bist_fail_q;
  logic        refused_pulse_q;
  logic [2:0]  par_err_valid_q;
  logic [2:0]  par_err_pair_q;
  logic [38:0] par_err_word_q;
  logic        fill_active_q;
  logic        fill_gen_q;
  logic [1:0]  realign_busy_gen_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pair_filling_q <= '0;
      pair_align_q <= '0;
      pair_held_q <= '0;
      iteration_running_q <= 1'b0;
      redetect_queued_q <= 1'b0;
      bist_running_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_pass_q <= 1'b0;
      bist_refused_q <= 1'b0;
      bist_fail_q <= '0;
      refused_pulse_q <= 1'b0;
      par_err_valid_q <= '0;
      par_err_pair_q <= '0;
      par_err_word_q <= '0;
      fill_active_q <= 1'b0;
      fill_gen_q <= 1'b0;
      realign_busy_gen_q <= '0;
    end else begin
      pair_filling_q <= pair_filling;
      pair_align_q <= pair_align;
      pair_held_q <= pair_held;
      iteration_running_q <= iteration_running;
      redetect_queued_q <= redetect_queued;
      bist_running_q <= bist_running;
      bist_done_q <= bist_done;
      bist_pass_q <= bist_pass;
      bist_refused_q <= bist_refused;
      bist_fail_q <= bist_fail;
      refused_pulse_q <= refused_pulse;
      par_err_valid_q <= par_err_valid;
      par_err_pair_q <= par_err_pair;
      par_err_word_q <= par_err_word;
      fill_active_q <= fill_active;
      fill_gen_q <= fill_gen;
      realign_busy_gen_q <= realign_busy_gen;
    end
  end

  // REGISTER STATE
  logic [6:0]  offset_staged;
  logic        bist_refused_flag;
  logic [15:0] refused_count;
  logic [2:0][15:0] parity_count;
  logic [2:0]       parity_addr_valid;
  logic [2:0]       parity_addr_pair;
  logic [2:0][12:0] parity_addr_word;
  logic        coeff_load_pending;

  assign coeff_load_pending = (gen_commit != gen_active);

  // READ SELECT
  logic [31:0] misc_rdata;
  logic [23:0] access_rdata;
  logic [31:0] coeff_rdata;
  logic [1:0]  select_status;
  logic [31:0] misc_value;
  logic [23:0] access_value;
  logic [1:0]  status_value;
  logic [31:0] status_word;

  assign status_word = {14'd0, redetect_queued_q, iteration_running_q,
                        pair_held_q[1], pair_align_q[3:2], pair_filling_q[1],
                        pair_held_q[0], pair_align_q[1:0], pair_filling_q[0],
                        3'd0, bist_pass_q, bist_refused_flag, bist_done_q, bist_running_q, coeff_load_pending};

  always_comb begin
    case (request_addr[3:0])
      4'h0: misc_value = {8'h52, 8'h53, 8'h42, 8'(TAPS)};
      4'h1: misc_value = {30'd0, parity_inject, ingest_enable};
      4'h3: misc_value = status_word;
      4'h4: misc_value = {{25{offset_staged[6]}}, offset_staged};
      4'h5: misc_value = {{25{offset_committed[6]}}, offset_committed};
      4'h6: misc_value = {18'd0, bist_fail_q};
      4'h7: misc_value = {18'd0, bist_inject};
      4'h8: misc_value = {16'd0, refused_count};
      4'h9: misc_value = {16'd0, parity_count[0]};
      4'hA: misc_value = {16'd0, parity_count[1]};
      4'hB: misc_value = {16'd0, parity_count[2]};
      4'hC: misc_value = {parity_addr_valid[0], 14'd0, parity_addr_pair[0], 3'd0, parity_addr_word[0]};
      4'hD: misc_value = {parity_addr_valid[1], 14'd0, parity_addr_pair[1], 3'd0, parity_addr_word[1]};
      4'hE: misc_value = {parity_addr_valid[2], 14'd0, parity_addr_pair[2], 3'd0, parity_addr_word[2]};
      default: misc_value = 32'd0;
    endcase
  end

  always_comb begin
    case (request_addr[3:0])
      4'd0: access_value = access_count[23:0];
      4'd1: access_value = access_count[47:24];
      4'd2: access_value = access_count[71:48];
      4'd3: access_value = access_count[95:72];
      4'd4: access_value = access_count[119:96];
      4'd5: access_value = access_count[143:120];
      4'd6: access_value = access_count[167:144];
      4'd7: access_value = access_count[191:168];
      4'd8: access_value = access_count[215:192];
      4'd9: access_value = access_count[239:216];
      4'd10: access_value = access_count[263:240];
      4'd11: access_value = access_count[287:264];
      4'd12: access_value = access_count[311:288];
      4'd13: access_value = access_count[335:312];
      default: access_value = '0;
    endcase
  end

  always_comb begin
    if (request_in_reset) begin
      status_value = STATUS_CORE_RESET;
    end else if (!(decode_misc || decode_access || decode_coeff)) begin
      status_value = STATUS_ILLEGAL;
    end else if (request_write && !decode_writable) begin
      status_value = STATUS_ILLEGAL;
    end else if (request_write && decode_coeff && coeff_load_pending) begin
      status_value = STATUS_RETRY;
    end else if (request_write && decode_misc && (request_addr[3:0] == REG_COMMAND) && request_wdata[0]
                 && coeff_load_pending) begin
      status_value = STATUS_RETRY;
    end else begin
      status_value = STATUS_OK;
    end
  end

  // The load can only clear coeff_load_pending between SELECT and RESPOND, never set it, so a status
  // taken here is safe to act on one cycle later.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      misc_rdata <= '0;
      access_rdata <= '0;
      coeff_rdata <= '0;
      select_status <= STATUS_OK;
    end else if (state == STATE_SELECT) begin
      misc_rdata <= misc_value;
      access_rdata <= access_value;
      coeff_rdata <= coeff_stage_rd_data;
      select_status <= status_value;
    end
  end

  // RESPOND
  logic execute;
  logic write_control;
  logic write_command;
  logic write_offset;
  logic write_inject;
  logic write_coeff;
  logic commit;

  assign execute = (state == STATE_RESPOND) && request_write && (select_status == STATUS_OK);
  assign write_control = execute && decode_misc && (request_addr[3:0] == REG_CONTROL);
  assign write_command = execute && decode_misc && (request_addr[3:0] == REG_COMMAND);
  assign write_offset = execute && decode_misc && (request_addr[3:0] == REG_OFFSET_STAGED);
  assign write_inject = execute && decode_misc && (request_addr[3:0] == REG_BIST_INJECT);
  assign write_coeff = execute && decode_coeff;
  assign commit = write_command && request_wdata[0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      core_ack <= 1'b0;
    end else if (state == STATE_RESPOND) begin
      core_ack <= 1'b1;
    end else if ((state == STATE_DONE) && !req_sync) begin
      core_ack <= 1'b0;
    end
  end

  // The response has no reset. A core reset can cut an acknowledge that the ring has already sampled, and
  // the ring then still reads this request's own response.
  always_ff @(posedge clk) begin
    if (state == STATE_RESPOND) begin
      core_status <= select_status;
      if (request_write || (select_status != STATUS_OK)) begin
        core_rdata <= '0;
      end else if (decode_misc) begin
        core_rdata <= misc_rdata;
      end else if (decode_access) begin
        core_rdata <= {8'd0, access_rdata};
      end else begin
        core_rdata <= coeff_rdata;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ingest_enable <= 1'b1;
      parity_inject <= 1'b0;
      offset_staged <= '0;
      bist_inject <= '0;
    end else begin
      if (write_control) begin
        ingest_enable <= request_wdata[0];
        parity_inject <= request_wdata[1];
      end
      if (write_offset) begin
        offset_staged <= request_wdata[6:0];
      end
      if (write_inject) begin
        bist_inject <= request_wdata[13:0];
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (reset_q) begin
      bist_start_req <= 1'b0;
      clear_counters <= 1'b0;
      coeff_stage_wr_valid <= 1'b0;
      coeff_stage_wr_index <= '0;
      coeff_stage_wr_data <= '0;
    end else begin
      bist_start_req <= write_command && request_wdata[1];
      clear_counters <= write_command && request_wdata[2];
      coeff_stage_wr_valid <= write_coeff;
      if (write_coeff) begin
        coeff_stage_wr_index <= request_addr[5:0];
        coeff_stage_wr_data <= request_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bist_refused_flag <= 1'b0;
    end else if (bist_refused_q) begin
      bist_refused_flag <= 1'b1;
    end else if (bist_start_req) begin
      bist_refused_flag <= 1'b0;
    end
  end

  // COMMIT AND COEFFICIENT LOAD
  // The load waits COMMIT_SETTLE cycles after a commit, so a sector that took the old generation at the
  // commit edge has reached fill_active or realign_busy_gen before the old set is replaced.
  logic [2:0] commit_settle;
  logic       old_gen_busy;

  assign old_gen_busy = (fill_active_q && (fill_gen_q == gen_active)) || realign_busy_gen_q[gen_active];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      offset_committed <= '0;
      gen_commit <= 1'b0;
      commit_settle <= '0;
    end else if (commit) begin
      offset_committed <= offset_staged;
      gen_commit <= !gen_commit;
      commit_settle <= COMMIT_SETTLE;
    end else if (commit_settle != 3'd0) begin
      commit_settle <= commit_settle - 3'd1;
    end
  end

  // The active generation flips at the edge that copies the staged set, so both change together.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      coeff_load <= 1'b0;
      gen_active <= 1'b0;
    end else begin
      coeff_load <= coeff_load_pending && !coeff_load && (commit_settle == 3'd0) && !old_gen_busy;
      if (coeff_load) begin
        gen_active <= !gen_active;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset_q || clear_counters) begin
      refused_count <= '0;
    end else if (refused_pulse_q && (refused_count != 16'hFFFF)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  for (genvar path = 0; path < 3; path++) begin : g_parity
    always_ff @(posedge clk) begin
      if (reset_q || clear_counters) begin
        parity_count[path] <= '0;
        parity_addr_valid[path] <= 1'b0;
        parity_addr_pair[path] <= 1'b0;
        parity_addr_word[path] <= '0;
      end else if (par_err_valid_q[path]) begin
        if (parity_count[path] != 16'hFFFF) begin
          parity_count[path] <= parity_count[path] + 16'd1;
        end
        if (!parity_addr_valid[path]) begin
          parity_addr_valid[path] <= 1'b1;
          parity_addr_pair[path] <= par_err_pair_q[path];
          parity_addr_word[path] <= par_err_word_q[13*path +: 13];
        end
      end
    end
  end

  // SCAN
  // Not used here, because the scan stage stitches these registers like any others.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
