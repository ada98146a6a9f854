// Ring node that serves register requests for this block in the ring clock domain.
module rsb_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic [5:0]  ring_node_id,
  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        core_ack,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_rdata,
  input  logic        core_reset
);

  localparam logic [1:0] OP_ACK = 2'd2;
  localparam logic [1:0] OP_NACK = 2'd3;
  localparam logic [1:0] NACK_RETRY = 2'd1;
  localparam logic [1:0] NACK_CORE_RESET = 2'd2;
  localparam logic [2:0] GUARD_CYCLES = 3'd4;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_reset_sync;

  rsb_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .reset (reset_q),
    .d     (core_ack),
    .q     (ack_sync)
  );

  rsb_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk),
    .reset (reset_q),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  // FRAME DECODE
  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [7:0]  in_register;
  logic        for_this_node;
  logic        forward;

  assign in_op = ring_in_frame[47:46];
  assign in_node = ring_in_frame[45:40];
  assign in_register = ring_in_frame[39:32];
  assign for_this_node = ring_in_valid && !in_op[1] && (in_node == ring_node_id);
  assign forward = ring_in_valid && !for_this_node;

  // REQUEST STATE
  logic        request_valid;    // a request is held for the core
  logic        response_valid;   // a response waits for a free slot
  logic [47:0] response_frame;
  logic [2:0]  guard_count;
  logic        guard_done;
  logic        busy;
  logic        take;
  logic        raise;
  logic        complete;
  logic        abandon;

  assign guard_done = (guard_count == GUARD_CYCLES);
  assign busy = request_valid || response_valid;
  assign take = for_this_node && !busy && !core_reset_sync;
  assign complete = ring_req && ack_sync;
  assign abandon = request_valid && core_reset_sync && !complete;

  // The request goes up one cycle after its data were loaded, and only once the acknowledge of the previous
  // request is seen low, so the core always sees each request end.
  assign raise = request_valid && !ring_req && !ack_sync && guard_done && !core_reset_sync;

  // After a ring reset the acknowledge synchronizer restarts from 0, so the guard waits until it shows the
  // core's real acknowledge again.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid <= 1'b0;
      ring_req <= 1'b0;
    end else begin
      if (take) begin
        request_valid <= 1'b1;
      end else if (complete || abandon) begin
        request_valid <= 1'b0;
      end

      if (raise) begin
        ring_req <= 1'b1;
      end else if (complete || abandon) begin
        ring_req <= 1'b0;
      end
    end
  end

  // The request data have no reset. They change only when a request is taken, which needs ring_req low,
  // and a ring reset must not change them while the core may still be sampling them.
  always_ff @(posedge clk) begin
    if (take) begin
      ring_write <= in_op[0];
      ring_addr <= in_register;
      ring_wdata <= ring_in_frame[31:0];
    end
  end

  // RESPONSE
  logic [47:0] core_frame;
  logic [47:0] core_reset_frame;

  assign core_frame = (core_status == 2'd0)
                    ? {OP_ACK, ring_node_id, ring_addr, core_rdata}
                    : {OP_NACK, ring_node_id, ring_addr, 30'd0, core_status};
  assign core_reset_frame = {OP_NACK, ring_node_id, ring_addr, 30'd0, NACK_CORE_RESET};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_valid <= 1'b0;
      response_frame <= '0;
    end else if (complete) begin
      response_valid <= 1'b1;
      response_frame <= core_frame;
    end else if (abandon) begin
      response_valid <= 1'b1;
      response_frame <= core_reset_frame;
    end else if (!ring_in_valid) begin
      response_valid <= 1'b0;
    end
  end

  // RING OUTPUT
  logic [47:0] nack_frame;

  assign nack_frame = {OP_NACK, ring_node_id, in_register, 30'd0, core_reset_sync ? NACK_CORE_RESET : NACK_RETRY};

  // Cleared on reset_q alone, like every register here, so frames sampled at edges r + 3 to s + 3 are dropped and
  // ring_out_valid is low at edges r + 4 to s + 4 (doc/interface.rst, Resets).
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= ring_in_frame;
    end else if (for_this_node && !take) begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= nack_frame;
    end else if (!ring_in_valid && response_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= response_frame;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= '0;
    end
  end

endmodule
