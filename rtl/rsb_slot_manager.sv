// Pair states, command port, sector allocation and BIST start arbitration.
module rsb_slot_manager (
  input  logic       clk,
  input  logic       reset,

  // COMMAND PORT
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  logic [1:0] cmd_op,
  input  logic       cmd_pair,
  output logic       cmd_rsp_valid,
  output logic       cmd_rsp_error,

  // LANDING
  output logic       land_valid,
  output logic       land_pair,

  // INGEST AND REALIGN
  input  logic       alloc_req,
  input  logic       alloc_abandon,     // the first beat abandons the sector filling fill_pair
  output logic       alloc_pair,
  input  logic       fill_active,
  input  logic       fill_pair,
  input  logic       align_done,
  input  logic       align_done_pair,

  // BIST START
  input  logic       bist_start_req,
  output logic       bist_go,
  output logic       bist_refused,
  input  logic       bist_running,

  // DETECTOR PORT
  output logic       held_valid,
  output logic       held_pair,
  output logic       head_load,
  input  logic       head_ready,
  output logic       redetect_accept,
  input  logic       iteration_running,
  input  logic       redetect_queued,

  // STATUS
  output logic [1:0] pair_filling,
  output logic [3:0] pair_align,
  output logic [1:0] pair_held,
  output logic       refused_pulse
);

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_REDETECT = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PAIR STATE
  logic [1:0] align_count [2];          // sectors allocated and not yet landed
  logic [1:0] has_data;
  logic [1:0] held;
  logic       previous_pair;
  logic       fill_active_q;
  logic       fill_pair_q;
  logic [1:0] alloc_echo;               // covers the cycles before fill_active arrives here
  logic [1:0] alloc_echo_pair;
  logic       loading;
  logic       bist_busy;                // from BIST acceptance until bist_running falls
  logic       bist_running_q;

  // COMMAND PIPELINE
  logic       cmd_ready_q;
  logic       command_valid;
  logic [1:0] command_op;
  logic       command_pair;
  logic       response_valid;
  logic       response_error;
  logic       cmd_rsp_valid_q;
  logic       cmd_rsp_error_q;
  logic       bist_request_q;

  logic       cmd_accept;

  assign cmd_accept = cmd_valid && cmd_ready_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_valid <= 1'b0;
      command_op <= 2'd0;
      command_pair <= 1'b0;
      bist_request_q <= 1'b0;
    end else begin
      command_valid <= cmd_accept;
      if (cmd_accept) begin
        command_op <= cmd_op;
        command_pair <= cmd_pair;
      end
      bist_request_q <= bist_start_req;
    end
  end

  // FILL AND ALIGN STATUS
  // The fill status comes from the west end, so it is registered here and the hold decision stays local.
  logic [1:0] filling;
  logic [1:0] landed;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_active_q <= 1'b0;
      fill_pair_q <= 1'b0;
    end else begin
      fill_active_q <= fill_active;
      fill_pair_q <= fill_pair;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      filling[p] = !bist_busy && ((fill_active_q && (fill_pair_q == p[0])) || (alloc_echo[0] && (alloc_echo_pair[0] == p[0])) || (alloc_echo[1] && (alloc_echo_pair[1] == p[0])));
      landed[p] = (align_count[p] == 2'd0) && has_data[p];
    end
  end

  // COMMAND DECISION
  // The command registered at the accepting edge is decided in the next cycle, ahead of allocation and BIST start.
  logic op_hold;
  logic op_redetect;
  logic op_release;
  logic hold_ok;
  logic redetect_ok;
  logic release_ok;
  logic command_ok;
  logic hold_accept;
  logic release_accept;

  assign op_hold = command_op == OP_HOLD;
  assign op_redetect = command_op == OP_REDETECT;
  assign op_release = command_op == OP_RELEASE;
  assign hold_ok = landed[command_pair] && !filling[command_pair] && !held[command_pair] && !held[!command_pair];
  assign redetect_ok = held[command_pair] && !redetect_queued;
  assign release_ok = held[command_pair] && !iteration_running && !redetect_queued;
  assign command_ok = (op_hold && hold_ok) || (op_redetect && redetect_ok) || (op_release && release_ok);
  assign hold_accept = command_valid && op_hold && hold_ok;
  assign release_accept = command_valid && op_release && release_ok;
  assign redetect_accept = command_valid && op_redetect && redetect_ok;

  logic [1:0] held_next;

  always_comb begin
    held_next = held;
    if (hold_accept) begin
      held_next[command_pair] = 1'b1;
    end
    if (release_accept) begin
      held_next[command_pair] = 1'b0;
    end
  end

  // ALLOCATION
  logic candidate_pair;

  assign candidate_pair = !previous_pair;
  assign alloc_pair = held_next[candidate_pair] ? previous_pair : candidate_pair;

  // BIST START
  // A command registered in the same cycle counts as an owed response, so the start is refused.
  logic response_owed;
  logic bist_ok;
  logic bist_accept;
  logic bist_refuse;

  assign response_owed = command_valid || response_valid || cmd_rsp_valid_q;
  assign bist_ok = !held[0] && !held[1] && !response_owed && !iteration_running && !redetect_queued && !bist_busy && !bist_running;
  assign bist_accept = bist_request_q && bist_ok;
  assign bist_refuse = bist_request_q && !bist_ok;

  // SECTORS IN REALIGN
  // Every sector that is neither abandoned nor landed is kept in allocation order. A first beat that abandons a
  // sector takes that sector's entry, since the abandoned sector is always the latest one allocated, so sectors cut
  // short never fill the queue however closely they follow a sector that has yet to land. Realign never signals
  // align_done for an abandoned sector, so every align_done is for the sector at the head.
  logic [1:0] sector_head;
  logic [1:0] sector_tail;
  logic [1:0] latest_sector [2];        // queue entry of the last sector allocated to each pair
  logic [1:0] alloc_entry;
  logic       allocating;
  logic       abandoning;
  logic       completing;
  logic       landing;

  assign allocating = alloc_req && !bist_busy && !bist_running;
  assign abandoning = allocating && alloc_abandon;
  assign completing = align_done && !bist_busy && !bist_running;
  assign landing = completing;
  assign alloc_entry = abandoning ? sector_tail - 2'd1 : sector_tail;

  always_ff @(posedge clk) begin
    if (reset_q || bist_accept) begin
      sector_head <= 2'd0;
      sector_tail <= 2'd0;
      latest_sector[0] <= 2'd0;
      latest_sector[1] <= 2'd0;
    end else begin
      if (allocating) begin
        if (!abandoning) begin
          sector_tail <= sector_tail + 2'd1;
        end
        latest_sector[alloc_pair] <= alloc_entry;
      end
      if (completing) begin
        sector_head <= sector_head + 2'd1;
      end
    end
  end

  // PAIR STATE UPDATE
  logic [1:0] count_up;
  logic [1:0] count_down_done;
  logic [1:0] count_down_abandon;
  logic [1:0] record_lost;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      count_up[p] = allocating && (alloc_pair == p[0]);
      count_down_done[p] = landing && (align_done_pair == p[0]) && (align_count[p] != 2'd0);
      count_down_abandon[p] = abandoning && (fill_pair == p[0]) && (align_count[p] != 2'd0);
      record_lost[p] = count_up[p] || (abandoning && (fill_pair == p[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || bist_accept) begin
      for (int p = 0; p < 2; p++) begin
        align_count[p] <= 2'd0;
      end
      has_data <= 2'b00;
      previous_pair <= 1'b1;
      alloc_echo <= 2'b00;
      alloc_echo_pair <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        align_count[p] <= align_count[p] + {1'b0, count_up[p]} - {1'b0, count_down_done[p]} - {1'b0, count_down_abandon[p]};

        // An overwritten or abandoned record is no longer whole, so this wins over a landing.
        // Only the latest sector of a pair makes it landed, since an older one that lands late was overwritten.
        if (record_lost[p]) begin
          has_data[p] <= 1'b0;
        end else if (landing && (align_done_pair == p[0]) && (sector_head == latest_sector[p])) begin
          has_data[p] <= 1'b1;
        end
      end
      if (allocating) begin
        previous_pair <= alloc_pair;
      end
      alloc_echo <= {alloc_echo[0], allocating};
      alloc_echo_pair <= {alloc_echo_pair[0], alloc_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held <= 2'b00;
      loading <= 1'b0;
      head_load <= 1'b0;
    end else begin
      held <= held_next;
      head_load <= hold_accept;
      if (hold_accept) begin
        loading <= 1'b1;
      end else if (head_ready && !head_load) begin
        loading <= 1'b0;
      end
    end
  end

  assign held_valid = held[0] || held[1];
  assign held_pair = held[1];

  // BIST STATE
  logic bist_busy_next;

  always_comb begin
    bist_busy_next = bist_busy;
    if (bist_accept) begin
      bist_busy_next = 1'b1;
    end else if (bist_running_q && !bist_running) begin
      bist_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bist_busy <= 1'b0;
      bist_running_q <= 1'b0;
      bist_go <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_busy <= bist_busy_next;
      bist_running_q <= bist_running;
      bist_go <= bist_accept;
      bist_refused <= bist_refuse;
    end
  end

  // RESPONSE AND READY
  logic loading_next;

  assign loading_next = hold_accept || (loading && !(head_ready && !head_load));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      refused_pulse <= 1'b0;
      cmd_rsp_error_q <= 1'b0;
    end else begin
      response_valid <= command_valid;
      response_error <= !command_ok;
      refused_pulse <= command_valid && !command_ok;
      cmd_rsp_error_q <= response_error;
    end
  end

  // The port outputs also look at the unregistered reset, so they are low in every cycle in which reset_q is high.
  always_ff @(posedge clk) begin
    cmd_rsp_valid_q <= response_valid && !reset && !reset_q;
    cmd_ready_q <= !reset && !reset_q && !cmd_accept && !command_valid && !loading_next && !bist_busy_next && !bist_running && !bist_start_req;
    land_valid <= landing && !reset && !reset_q;
    land_pair <= align_done_pair && !reset_q;
  end

  assign cmd_ready = cmd_ready_q;
  assign cmd_rsp_valid = cmd_rsp_valid_q;
  assign cmd_rsp_error = cmd_rsp_error_q;

  // STATUS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pair_filling <= 2'b00;
      pair_align <= 4'b0000;
      pair_held <= 2'b00;
    end else begin
      pair_filling <= filling;
      for (int p = 0; p < 2; p++) begin
        if (align_count[p] != 2'd0) begin
          pair_align[2*p +: 2] <= 2'd1;
        end else if (has_data[p]) begin
          pair_align[2*p +: 2] <= 2'd2;
        end else begin
          pair_align[2*p +: 2] <= 2'd0;
        end
      end
      pair_held <= held;
    end
  end

endmodule
