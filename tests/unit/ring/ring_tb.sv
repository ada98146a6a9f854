// Unit testbench for the ring node and the register file across the ring and core clock domains.
module ring_tb;

  parameter int TAPS = 8;
  localparam int COEFF_WORDS = 4 * TAPS;
  localparam logic [5:0] NODE = 6'd21;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_ACK = 2'd2;
  localparam logic [1:0] OP_NACK = 2'd3;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_clock_stop = 1'b0;
  realtime core_phase;
  int phase_ps;

  initial begin
    if (!$value$plusargs("phase=%d", phase_ps)) begin
      phase_ps = 370;
    end
    core_phase = phase_ps / 1000.0;
    #(core_phase);
    forever begin
      #0.5;
      if (!core_clock_stop || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  always #5 ring_clk = ~ring_clk;

  // DESIGN UNDER TEST
  logic         ring_reset;
  logic         core_reset;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic         ring_req;
  logic         ring_write;
  logic [7:0]   ring_addr;
  logic [31:0]  ring_wdata;
  logic         core_ack;
  logic [1:0]   core_status;
  logic [31:0]  core_rdata;

  logic         ingest_enable;
  logic         parity_inject;
  logic [6:0]   offset_committed;
  logic         gen_commit;
  logic         gen_active;
  logic         coeff_load;
  logic         coeff_stage_wr_valid;
  logic [5:0]   coeff_stage_wr_index;
  logic [31:0]  coeff_stage_wr_data;
  logic [5:0]   coeff_stage_rd_index;
  logic [31:0]  coeff_stage_rd_data;
  logic         bist_start_req;
  logic [13:0]  bist_inject;
  logic         clear_counters;

  logic [1:0]   pair_filling = '0;
  logic [3:0]   pair_align = '0;
  logic [1:0]   pair_held = '0;
  logic         iteration_running = 1'b0;
  logic         redetect_queued = 1'b0;
  logic         bist_running = 1'b0;
  logic         bist_done = 1'b0;
  logic         bist_pass = 1'b0;
  logic         bist_refused = 1'b0;
  logic [13:0]  bist_fail = '0;
  logic         refused_pulse = 1'b0;
  logic [2:0]   par_err_valid = '0;
  logic [2:0]   par_err_pair = '0;
  logic [38:0]  par_err_word = '0;
  logic         fill_active = 1'b0;
  logic         fill_gen = 1'b0;
  logic [1:0]   realign_busy_gen = '0;
  logic [335:0] access_count;

  rsb_reset_sync u_reset_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  rsb_reset_sync u_reset_sync_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  rsb_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (NODE),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_status    (core_status),
    .core_rdata     (core_rdata),
    .core_reset     (core_reset)
  );

  rsb_regs #(.TAPS(TAPS)) u_regs (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (1'b0),
    .ring_req             (ring_req),
    .ring_write           (ring_write),
    .ring_addr            (ring_addr),
    .ring_wdata           (ring_wdata),
    .core_ack             (core_ack),
    .core_status          (core_status),
    .core_rdata           (core_rdata),
    .ingest_enable        (ingest_enable),
    .parity_inject        (parity_inject),
    .offset_committed     (offset_committed),
    .gen_commit           (gen_commit),
    .gen_active           (gen_active),
    .coeff_load           (coeff_load),
    .coeff_stage_wr_valid (coeff_stage_wr_valid),
    .coeff_stage_wr_index (coeff_stage_wr_index),
    .coeff_stage_wr_data  (coeff_stage_wr_data),
    .coeff_stage_rd_index (coeff_stage_rd_index),
    .bist_start_req       (bist_start_req),
    .bist_inject          (bist_inject),
    .clear_counters       (clear_counters),
    .coeff_stage_rd_data  (coeff_stage_rd_data),
    .pair_filling         (pair_filling),
    .pair_align           (pair_align),
    .pair_held            (pair_held),
    .iteration_running    (iteration_running),
    .redetect_queued      (redetect_queued),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_refused         (bist_refused),
    .bist_fail            (bist_fail),
    .refused_pulse        (refused_pulse),
    .par_err_valid        (par_err_valid),
    .par_err_pair         (par_err_pair),
    .par_err_word         (par_err_word),
    .fill_active          (fill_active),
    .fill_gen             (fill_gen),
    .realign_busy_gen     (realign_busy_gen),
    .access_count         (access_count)
  );

  // CORE-SIDE MODELS
  logic [31:0] coeff_staged [64];
  logic [31:0] coeff_active [64];
  int bist_start_count = 0;
  int clear_count = 0;
  int load_count = 0;

  assign coeff_stage_rd_data = coeff_staged[coeff_stage_rd_index];

  for (genvar m = 0; m < 14; m++) begin : g_access
    assign access_count[24*m +: 24] = 24'(32'h010203 + m * 32'h111111);
  end

  always @(posedge core_clk) begin
    if (coeff_stage_wr_valid) begin
      coeff_staged[coeff_stage_wr_index] <= coeff_stage_wr_data;
    end
    if (coeff_load) begin
      coeff_active <= coeff_staged;
      load_count <= load_count + 1;
    end
    if (bist_start_req) begin
      bist_start_count <= bist_start_count + 1;
    end
    if (clear_counters) begin
      clear_count <= clear_count + 1;
    end
  end

  // INGEST MODEL
  // When armed, a sector starts at the edge where gen_commit flips, so it takes the old generation, and
  // shows up in fill_active INGEST_LATENCY cycles later.
  localparam int INGEST_LATENCY = 5;
  logic ingest_armed = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (ingest_armed && (u_regs.commit)) begin
        logic old_gen;
        old_gen = gen_commit;
        ingest_armed = 1'b0;
        repeat (INGEST_LATENCY) @(posedge core_clk);
        fill_gen <= old_gen;
        fill_active <= 1'b1;
        repeat (50) @(posedge core_clk);
        fill_active <= 1'b0;
      end
    end
  end

  // SCOREBOARD
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // RING DRIVER AND MONITOR
  // Each ring cycle the driver presents the next entry of drive_q, or an empty slot. The monitor checks the
  // forwarding rule on every cycle and sorts the node's own frames into final and in-place responses.
  typedef struct packed {
    logic        valid;
    logic [47:0] frame;
  } slot_t;

  slot_t drive_q[$];
  logic [47:0] response_q[$];
  logic [47:0] inplace_q[$];
  logic [47:0] forward_q[$];
  longint ring_cycle = 0;
  logic        previous_valid = 1'b0;
  logic [47:0] previous_frame = '0;
  logic        previous_reset = 1'b1;
  int taken_count = 0;
  int final_count = 0;
  longint taken_cycle = 0;
  longint response_latency = 0;

  function automatic logic [47:0] frame(input logic [1:0] op, input logic [5:0] node, input logic [7:0] register,
                                        input logic [31:0] data);
    return {op, node, register, data};
  endfunction

  function automatic logic for_node(input logic valid, input logic [47:0] value);
    return valid && !value[47] && (value[45:40] == NODE);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!previous_reset) begin
      if (previous_valid && !for_node(previous_valid, previous_frame)) begin
        if (!ring_out_valid || (ring_out_frame != previous_frame)) begin
          fail($sformatf("frame %h not forwarded (out %b %h)", previous_frame, ring_out_valid, ring_out_frame));
        end
        forward_q.push_back(ring_out_frame);
      end else if (for_node(previous_valid, previous_frame)) begin
        if (!ring_out_valid) begin
          taken_count++;
          taken_cycle = ring_cycle;
        end else if ((ring_out_frame[47:46] != OP_NACK) || (ring_out_frame[45:40] != NODE)
                     || (ring_out_frame[39:32] != previous_frame[39:32])
                     || ((ring_out_frame[31:0] != 32'd1) && (ring_out_frame[31:0] != 32'd2))) begin
          fail($sformatf("bad in-place answer %h to %h", ring_out_frame, previous_frame));
        end else begin
          inplace_q.push_back(ring_out_frame);
        end
      end else if (ring_out_valid) begin
        if ((ring_out_frame[47] != 1'b1) || (ring_out_frame[45:40] != NODE)) begin
          fail($sformatf("unexpected frame %h in an empty slot", ring_out_frame));
        end
        final_count++;
        response_latency = ring_cycle - taken_cycle;
        response_q.push_back(ring_out_frame);
      end
    end else if (ring_out_valid) begin
      fail("frame sent while the node was in reset");
    end
    previous_valid = ring_in_valid;
    previous_frame = ring_in_frame;
    previous_reset = u_ring_node.reset_q;
  end

  initial begin
    forever begin
      @(posedge ring_clk);
      #1;
      if (drive_q.size() > 0) begin
        slot_t slot;
        slot = drive_q.pop_front();
        ring_in_valid = slot.valid;
        ring_in_frame = slot.frame;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_frame = '0;
      end
    end
  end

  // HANDSHAKE CHECKS
  // Request data stay stable while ring_req is up, and the response stays stable while core_ack is up.
  logic [40:0] held_request;
  logic [33:0] held_response;
  int core_request_count = 0;
  int ring_request_count = 0;
  logic req_seen = 1'b0;
  logic ring_req_previous = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_req && ring_req_previous && ({ring_write, ring_addr, ring_wdata} != held_request)) begin
      fail("request data changed while ring_req was up");
    end
    if (ring_req && !ring_req_previous) begin
      ring_request_count++;
    end
    held_request = {ring_write, ring_addr, ring_wdata};
    ring_req_previous = ring_req;
  end

  logic core_ack_previous = 1'b0;

  always @(posedge core_clk) begin
    if (core_ack && core_ack_previous && ({core_status, core_rdata} != held_response)) begin
      fail("response changed while core_ack was up");
    end
    held_response = {core_status, core_rdata};
    core_ack_previous = core_ack;
    if (u_regs.start) begin
      core_request_count++;
    end
  end

  // RING ACCESS TASKS
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(input logic valid, input logic [47:0] value);
    slot_t slot;
    slot.valid = valid;
    slot.frame = value;
    drive_q.push_back(slot);
  endtask

  // Sends one request and waits for its answer, final or in place.
  task automatic access(input logic [1:0] op, input logic [7:0] register, input logic [31:0] data,
                        output logic [47:0] answer, output longint latency);
    longint start_cycle;
    int inplace_before;
    int timeout;
    inplace_before = inplace_q.size();
    response_q.delete();
    send(1'b1, frame(op, NODE, register, data));
    wait (drive_q.size() == 0);
    start_cycle = ring_cycle;
    timeout = 0;
    while ((response_q.size() == 0) && (inplace_q.size() == inplace_before) && (timeout < 200)) begin
      @(posedge ring_clk);
      #2;
      timeout++;
    end
    latency = ring_cycle - start_cycle;
    if (response_q.size() > 0) begin
      answer = response_q.pop_front();
    end else if (inplace_q.size() > inplace_before) begin
      answer = inplace_q.pop_back();
    end else begin
      answer = '1;
      fail($sformatf("no answer to op %0d register %h", op, register));
    end
  endtask

  task automatic expect_read(input logic [7:0] register, input logic [31:0] value);
    logic [47:0] answer;
    longint latency;
    access(OP_READ, register, 32'h0, answer, latency);
    if (answer != frame(OP_ACK, NODE, register, value)) begin
      fail($sformatf("read %h: got %h, expected data %h", register, answer, value));
    end
  endtask

  task automatic expect_write(input logic [7:0] register, input logic [31:0] value);
    logic [47:0] answer;
    longint latency;
    access(OP_WRITE, register, value, answer, latency);
    if (answer != frame(OP_ACK, NODE, register, 32'h0)) begin
      fail($sformatf("write %h: got %h, expected ack", register, answer));
    end
  endtask

  task automatic expect_nack(input logic [1:0] op, input logic [7:0] register, input logic [31:0] value,
                             input logic [1:0] reason);
    logic [47:0] answer;
    longint latency;
    access(op, register, value, answer, latency);
    if (answer != frame(OP_NACK, NODE, register, {30'd0, reason})) begin
      fail($sformatf("op %0d register %h: got %h, expected nack %0d", op, register, answer, reason));
    end
  endtask

  function automatic logic [31:0] status_expected();
    return {14'd0, redetect_queued, iteration_running, pair_held[1], pair_align[3:2], pair_filling[1],
            pair_held[0], pair_align[1:0], pair_filling[0], 3'd0, bist_pass, u_regs.bist_refused_flag, bist_done,
            bist_running, gen_commit != gen_active};
  endfunction

  function automatic logic [31:0] coeff_pattern(input int index, input int salt);
    return 32'h9E3779B9 * (index + 1) ^ (salt * 32'h01000193);
  endfunction

  // TESTS
  task automatic test_registers();
    logic [47:0] answer;
    longint latency;
    $display("%0t test_registers", $realtime);

    access(OP_READ, 8'h00, 32'h0, answer, latency);
    $display("  response launched %0d ring edges after the edge that took the request", response_latency);
    if (answer != frame(OP_ACK, NODE, 8'h00, {8'h52, 8'h53, 8'h42, 8'(TAPS)})) begin
      fail($sformatf("ID read %h", answer));
    end

    expect_read(8'h01, 32'h1);
    expect_read(8'h02, 32'h0);
    expect_read(8'h04, 32'h0);
    expect_read(8'h05, 32'h0);
    expect_read(8'h07, 32'h0);
    expect_read(8'h08, 32'h0);
    for (int path = 0; path < 3; path++) begin
      expect_read(8'(8'h09 + path), 32'h0);
      expect_read(8'(8'h0C + path), 32'h0);
    end

    // control
    expect_write(8'h01, 32'h2);
    if ((ingest_enable != 1'b0) || (parity_inject != 1'b1)) begin
      fail("CONTROL fields not driven");
    end
    expect_read(8'h01, 32'h2);
    expect_write(8'h01, 32'hFFFF_FFFD);
    expect_read(8'h01, 32'h1);

    // status composition, two patterns
    pair_filling = 2'b10;
    pair_align = 4'b0110;
    pair_held = 2'b01;
    iteration_running = 1'b1;
    redetect_queued = 1'b0;
    bist_running = 1'b1;
    bist_done = 1'b0;
    bist_pass = 1'b1;
    core_cycles(4);
    expect_read(8'h03, status_expected());
    pair_filling = 2'b01;
    pair_align = 4'b1001;
    pair_held = 2'b10;
    iteration_running = 1'b0;
    redetect_queued = 1'b1;
    bist_running = 1'b0;
    bist_done = 1'b1;
    bist_pass = 1'b0;
    core_cycles(4);
    expect_read(8'h03, status_expected());

    // offsets, sign extension, commit
    expect_write(8'h04, 32'h0000_0045);
    expect_read(8'h04, 32'hFFFF_FFC5);
    expect_read(8'h05, 32'h0);
    expect_write(8'h02, 32'h1);
    expect_read(8'h05, 32'hFFFF_FFC5);
    if (offset_committed != 7'h45) begin
      fail("offset_committed not driven");
    end
    expect_write(8'h04, 32'h3F);
    expect_read(8'h04, 32'h3F);
    expect_read(8'h05, 32'hFFFF_FFC5);
    wait (gen_commit == gen_active);
    expect_write(8'h02, 32'h1);
    expect_read(8'h05, 32'h3F);
    wait (gen_commit == gen_active);

    // BIST fail flags and inject mask
    bist_fail = 14'h2A5C;
    core_cycles(3);
    expect_read(8'h06, 32'h2A5C);
    expect_write(8'h07, 32'hFFFF_1234);
    expect_read(8'h07, 32'h1234);
    if (bist_inject != 14'h1234) begin
      fail("bist_inject not driven");
    end

    // access counters
    for (int m = 0; m < 14; m++) begin
      expect_read(8'(8'h20 + m), {8'd0, access_count[24*m +: 24]});
    end

    // staged coefficients
    for (int m = 0; m < COEFF_WORDS; m++) begin
      expect_write(8'(8'h40 + m), coeff_pattern(m, 1));
    end
    for (int m = 0; m < COEFF_WORDS; m++) begin
      expect_read(8'(8'h40 + m), coeff_pattern(m, 1));
      if (coeff_staged[m] != coeff_pattern(m, 1)) begin
        fail($sformatf("staged word %0d not written", m));
      end
    end

    // read-only and unknown registers
    expect_nack(OP_WRITE, 8'h00, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h03, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h05, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h06, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h08, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h0B, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h0E, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h20, 32'h1, 2'd3);
    expect_nack(OP_WRITE, 8'h2D, 32'h1, 2'd3);
    expect_nack(OP_READ, 8'h0F, 32'h0, 2'd3);
    expect_nack(OP_READ, 8'h10, 32'h0, 2'd3);
    expect_nack(OP_READ, 8'h1F, 32'h0, 2'd3);
    expect_nack(OP_READ, 8'h2E, 32'h0, 2'd3);
    expect_nack(OP_READ, 8'h3F, 32'h0, 2'd3);
    expect_nack(OP_READ, 8'(8'h40 + COEFF_WORDS), 32'h0, 2'd3);
    expect_nack(OP_WRITE, 8'(8'h40 + COEFF_WORDS), 32'h0, 2'd3);
    expect_nack(OP_READ, 8'h80, 32'h0, 2'd3);
    expect_nack(OP_WRITE, 8'hFF, 32'h0, 2'd3);
    expect_read(8'h01, 32'h1);
  endtask

  task automatic test_counters();
    int starts;
    $display("%0t test_counters", $realtime);

    // BIST start and refusal
    starts = bist_start_count;
    expect_write(8'h02, 32'h2);
    core_cycles(2);
    if (bist_start_count != starts + 1) begin
      fail("bist_start_req not pulsed once");
    end
    @(posedge core_clk);
    bist_refused <= 1'b1;
    @(posedge core_clk);
    bist_refused <= 1'b0;
    core_cycles(3);
    if (!status_expected()[3]) begin
      fail("bist_refused flag not set");
    end
    expect_read(8'h03, status_expected());
    expect_write(8'h02, 32'h2);
    core_cycles(3);
    expect_read(8'h03, status_expected());
    if (status_expected()[3]) begin
      fail("bist_refused flag not cleared by a new start");
    end

    // refused and parity counts with first-error addresses
    for (int i = 0; i < 5; i++) begin
      @(posedge core_clk);
      refused_pulse <= 1'b1;
      @(posedge core_clk);
      refused_pulse <= 1'b0;
    end
    @(posedge core_clk);
    par_err_valid <= 3'b011;
    par_err_pair <= 3'b010;
    par_err_word <= {13'd0, 13'd4321, 13'd1234};
    @(posedge core_clk);
    par_err_valid <= 3'b110;
    par_err_pair <= 3'b101;
    par_err_word <= {13'd6143, 13'd17, 13'd99};
    @(posedge core_clk);
    par_err_valid <= 3'b000;
    core_cycles(3);
    expect_read(8'h08, 32'd5);
    expect_read(8'h09, 32'd1);
    expect_read(8'h0A, 32'd2);
    expect_read(8'h0B, 32'd1);
    expect_read(8'h0C, 32'h8000_0000 | 32'd1234);
    expect_read(8'h0D, 32'h8001_0000 | 32'd4321);
    expect_read(8'h0E, 32'h8001_0000 | 32'd6143);

    // saturation
    @(posedge core_clk);
    refused_pulse <= 1'b1;
    par_err_valid <= 3'b100;
    core_cycles(70000);
    refused_pulse <= 1'b0;
    par_err_valid <= 3'b000;
    core_cycles(3);
    expect_read(8'h08, 32'hFFFF);
    expect_read(8'h0B, 32'hFFFF);
    expect_read(8'h0E, 32'h8001_0000 | 32'd6143);

    // clear
    expect_write(8'h02, 32'h4);
    if (clear_count != 1) begin
      fail("clear_counters not pulsed once");
    end
    expect_read(8'h08, 32'h0);
    for (int path = 0; path < 3; path++) begin
      expect_read(8'(8'h09 + path), 32'h0);
      expect_read(8'(8'h0C + path), 32'h0);
    end
    expect_read(8'h02, 32'h0);
  endtask

  task automatic test_forwarding();
    logic [47:0] foreign [6];
    logic [47:0] answer;
    longint latency;
    int retries;
    $display("%0t test_forwarding", $realtime);

    foreign[0] = frame(OP_READ, 6'd3, 8'h01, 32'h0);
    foreign[1] = frame(OP_WRITE, 6'd63, 8'h40, 32'hDEAD_BEEF);
    foreign[2] = frame(OP_ACK, NODE, 8'h01, 32'h1234_5678);
    foreign[3] = frame(OP_NACK, NODE, 8'h07, 32'h1);
    foreign[4] = frame(OP_ACK, 6'd0, 8'h00, 32'hFFFF_FFFF);
    foreign[5] = frame(OP_WRITE, NODE ^ 6'd1, 8'h01, 32'h0);
    forward_q.delete();
    for (int i = 0; i < 6; i++) begin
      send(1'b1, foreign[i]);
      send(1'b0, '0);
    end
    for (int i = 0; i < 6; i++) begin
      send(1'b1, foreign[i]);
    end
    wait (drive_q.size() == 0);
    ring_cycles(3);
    if (forward_q.size() != 12) begin
      fail($sformatf("%0d frames forwarded, expected 12", forward_q.size()));
    end
    for (int i = 0; i < 12 && i < forward_q.size(); i++) begin
      if (forward_q[i] != foreign[i % 6]) begin
        fail($sformatf("forwarded frame %0d is %h", i, forward_q[i]));
      end
    end
    if (response_q.size() != 0) begin
      fail("a forwarded response was taken as this node's own");
    end

    // A second request while the first is pending is answered in place with a retry.
    $display("%0t test_inplace_retry", $realtime);
    response_q.delete();
    inplace_q.delete();
    send(1'b1, frame(OP_READ, NODE, 8'h00, 32'h0));
    send(1'b1, frame(OP_WRITE, NODE, 8'h01, 32'h0));
    send(1'b1, frame(OP_READ, NODE, 8'h07, 32'h0));
    wait (drive_q.size() == 0);
    ring_cycles(3);
    if (inplace_q.size() != 2) begin
      fail($sformatf("%0d in-place answers, expected 2", inplace_q.size()));
    end else begin
      if (inplace_q[0] != frame(OP_NACK, NODE, 8'h01, 32'h1)) begin
        fail($sformatf("in-place answer %h", inplace_q[0]));
      end
      if (inplace_q[1] != frame(OP_NACK, NODE, 8'h07, 32'h1)) begin
        fail($sformatf("in-place answer %h", inplace_q[1]));
      end
    end
    ring_cycles(20);
    if ((response_q.size() != 1) || (response_q[0] != frame(OP_ACK, NODE, 8'h00, {8'h52, 8'h53, 8'h42, 8'(TAPS)}))) begin
      fail("final response of the first request missing");
    end
    response_q.delete();
    inplace_q.delete();
    expect_read(8'h01, 32'h1);

    // The final response waits for the first empty slot while foreign frames pass back to back.
    $display("%0t test_response_slot", $realtime);
    forward_q.delete();
    inplace_q.delete();
    send(1'b1, frame(OP_READ, NODE, 8'h07, 32'h0));
    for (int i = 0; i < 40; i++) begin
      send(1'b1, frame(OP_READ, 6'(i % 21), 8'(i), 32'(i)));
      if (i == 30) begin
        send(1'b1, frame(OP_WRITE, NODE, 8'h01, 32'h0));
      end
    end
    send(1'b0, '0);
    wait (drive_q.size() == 0);
    ring_cycles(3);
    if ((inplace_q.size() != 1) || (inplace_q[0] != frame(OP_NACK, NODE, 8'h01, 32'h1))) begin
      fail("request behind a waiting response not retried in place");
    end
    if (forward_q.size() != 40) begin
      fail($sformatf("%0d frames forwarded, expected 40", forward_q.size()));
    end
    for (int i = 0; i < 40 && i < forward_q.size(); i++) begin
      if (forward_q[i] != frame(OP_READ, 6'(i % 21), 8'(i), 32'(i))) begin
        fail($sformatf("forwarded frame %0d is %h", i, forward_q[i]));
      end
    end
    if ((response_q.size() != 1) || (response_q[0] != frame(OP_ACK, NODE, 8'h07, 32'h1234))) begin
      fail("final response did not take the first empty slot");
    end
    response_q.delete();

    // A request right behind a final response that is still waiting is retried, then served.
    retries = 0;
    do begin
      access(OP_READ, 8'h04, 32'h0, answer, latency);
      retries++;
    end while ((answer[47:46] == OP_NACK) && (answer[31:0] == 32'd1) && (retries < 10));
    if (answer != frame(OP_ACK, NODE, 8'h04, 32'h3F)) begin
      fail($sformatf("read after retries %h", answer));
    end
  endtask

  task automatic test_coefficient_load();
    int loads;
    $display("%0t test_coefficient_load", $realtime);
    wait (gen_commit == gen_active);

    // Hold the active generation busy in realign; the commit must not load.
    @(posedge core_clk);
    realign_busy_gen[gen_active] <= 1'b1;
    core_cycles(2);
    for (int m = 0; m < COEFF_WORDS; m++) begin
      expect_write(8'(8'h40 + m), coeff_pattern(m, 2));
    end
    loads = load_count;
    expect_write(8'h02, 32'h1);
    expect_read(8'h03, status_expected());
    if (!status_expected()[0]) begin
      fail("coeff_load_pending not set after commit");
    end
    expect_nack(OP_WRITE, 8'h40, 32'h0, 2'd1);
    expect_nack(OP_WRITE, 8'(32'h40 + COEFF_WORDS - 1), 32'h0, 2'd1);
    expect_nack(OP_WRITE, 8'h02, 32'h1, 2'd1);
    expect_nack(OP_WRITE, 8'h02, 32'h7, 2'd1);
    expect_write(8'h04, 32'h11);
    expect_read(8'h40, coeff_pattern(0, 2));
    expect_read(8'h05, 32'h3F);
    if (coeff_staged[0] != coeff_pattern(0, 2)) begin
      fail("a retried write changed the staged bank");
    end

    // An old-generation sector still filling also blocks the load.
    @(posedge core_clk);
    fill_active <= 1'b1;
    fill_gen <= gen_active;
    realign_busy_gen <= '0;
    core_cycles(20);
    if (load_count != loads) begin
      fail("coefficients loaded while an old-generation sector was busy");
    end

    // A sector of the new generation does not block it.
    fill_gen <= gen_commit;
    realign_busy_gen[gen_commit] <= 1'b1;
    core_cycles(4);
    if (load_count != loads + 1) begin
      fail("coefficients not loaded once the old generation was idle");
    end
    for (int m = 0; m < COEFF_WORDS; m++) begin
      if (coeff_active[m] != coeff_pattern(m, 2)) begin
        fail($sformatf("active word %0d wrong after load", m));
      end
    end
    if (gen_commit != gen_active) begin
      fail("gen_active did not follow the load");
    end
    fill_active <= 1'b0;
    realign_busy_gen <= '0;
    expect_write(8'h40, coeff_pattern(0, 3));
    expect_write(8'h02, 32'h1);
    expect_read(8'h05, 32'h11);
    core_cycles(12);
    if (load_count != loads + 2) begin
      fail("idle commit did not load");
    end

    // A sector that took the old generation at the commit edge holds the load until it is done.
    wait (gen_commit == gen_active);
    loads = load_count;
    ingest_armed = 1'b1;
    expect_write(8'h02, 32'h1);
    wait (fill_active);
    wait (!fill_active);
    if (load_count != loads) begin
      fail("coefficients loaded under a sector of the old generation");
    end
    core_cycles(4);
    if (load_count != loads + 1) begin
      fail("coefficients not loaded after the old sector");
    end
  endtask

  task automatic test_core_reset();
    logic [47:0] answer;
    longint latency;
    int served;
    $display("%0t test_core_reset", $realtime);

    // Long core reset with a request pending: answered "core in reset", requests meanwhile too.
    expect_write(8'h01, 32'h0);
    response_q.delete();
    send(1'b1, frame(OP_WRITE, NODE, 8'h07, 32'h5));
    wait (drive_q.size() == 0);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    ring_cycles(12);
    if ((response_q.size() != 1) || (response_q[0] != frame(OP_NACK, NODE, 8'h07, 32'h2))) begin
      fail("pending request not answered with core in reset");
    end
    response_q.delete();
    expect_nack(OP_READ, 8'h00, 32'h0, 2'd2);
    if (ring_req) begin
      fail("ring_req still up during core reset");
    end

    // A request in the first ring cycle after the reset ends is answered, and one is soon served.
    @(posedge ring_clk);
    core_rst_n <= 1'b1;
    access(OP_READ, 8'h01, 32'h0, answer, latency);
    if ((answer != frame(OP_NACK, NODE, 8'h01, 32'h2)) && (answer != frame(OP_ACK, NODE, 8'h01, 32'h1))) begin
      fail($sformatf("first request after core reset got %h", answer));
    end
    $display("  first request after core reset: op %0d data %0d", answer[47:46], answer[31:0]);
    served = 0;
    while ((answer[47:46] != OP_ACK) && (served < 10)) begin
      access(OP_READ, 8'h01, 32'h0, answer, latency);
      served++;
    end
    served = 0;
    if (answer != frame(OP_ACK, NODE, 8'h01, 32'h1)) begin
      fail("CONTROL not back to its reset value");
    end
    expect_read(8'h07, 32'h0);

    // Short core reset pulses at every point of a pending write. The write is answered once. An ack means it
    // ran before the reset (and was cleared) or after it; "core in reset" means it never ran.
    for (int delay = 0; delay < 40; delay += 3) begin
      expect_write(8'h07, 32'h0);
      response_q.delete();
      inplace_q.delete();
      send(1'b1, frame(OP_WRITE, NODE, 8'h07, 32'h3));
      wait (drive_q.size() == 0);
      core_cycles(8 + delay);
      core_rst_n <= 1'b0;
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      ring_cycles(25);
      if (response_q.size() != 1) begin
        fail($sformatf("delay %0d: %0d answers to a write cut by a core reset", delay, response_q.size()));
        response_q.delete();
        continue;
      end
      answer = response_q.pop_front();
      $display("  core reset pulse %0d cycles after the request: answer op %0d data %0d, BIST_INJECT %0d",
               delay + 8, answer[47:46], answer[31:0], bist_inject);
      if (answer == frame(OP_NACK, NODE, 8'h07, 32'h2)) begin
        served++;
        if (bist_inject != 14'h0) begin
          fail($sformatf("delay %0d: write answered core in reset but executed", delay));
        end
      end else if (answer != frame(OP_ACK, NODE, 8'h07, 32'h0)) begin
        fail($sformatf("delay %0d: answer %h", delay, answer));
      end
    end
    if (served == 0) begin
      fail("no short reset pulse met a pending request");
    end
  endtask

  task automatic test_ring_reset();
    logic [47:0] answer;
    longint latency;
    $display("%0t test_ring_reset", $realtime);
    ring_request_count = 0;
    core_request_count = 0;

    // Ring reset at every point of a pending write. The frame in the first cycle after the pin rises still
    // meets the node before its reset, which is three ring edges behind the pin. A read in the node's first
    // cycle out of reset is served.
    for (int delay = 0; delay < 60; delay += 2) begin
      expect_write(8'h07, 32'(32'h100 + delay));
      send(1'b1, frame(OP_WRITE, NODE, 8'h07, 32'(delay)));
      wait (drive_q.size() == 0);
      core_cycles(delay);
      ring_rst_n <= 1'b0;
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      send(1'b1, frame(OP_READ, NODE, 8'h07, 32'h0));
      wait (u_ring_node.reset_q);
      wait (!u_ring_node.reset_q);
      response_q.delete();
      inplace_q.delete();
      access(OP_READ, 8'h07, 32'h0, answer, latency);
      if (delay == 0) begin
        $display("  first request out of ring reset: response %0d ring edges after the take", response_latency);
      end
      if ((answer != frame(OP_ACK, NODE, 8'h07, 32'(delay)))
          && (answer != frame(OP_ACK, NODE, 8'h07, 32'(32'h100 + delay)))) begin
        fail($sformatf("delay %0d: read after ring reset got %h", delay, answer));
      end
      ring_cycles(3);
      if (response_q.size() != 0) begin
        fail($sformatf("delay %0d: extra response", delay));
      end
    end
    // The core clock stops with core_ack up, the ring resets, and a request follows at once. The node must
    // wait for the acknowledge to fall before it raises the new request.
    expect_write(8'h07, 32'h0);
    send(1'b1, frame(OP_WRITE, NODE, 8'h07, 32'h2222));
    wait (core_ack);
    core_clock_stop = 1'b1;
    ring_rst_n <= 1'b0;
    ring_cycles(2);
    ring_rst_n <= 1'b1;
    wait (u_ring_node.reset_q);
    wait (!u_ring_node.reset_q);
    response_q.delete();
    send(1'b1, frame(OP_READ, NODE, 8'h07, 32'h0));
    ring_cycles(15);
    if (response_q.size() != 0) begin
      fail($sformatf("answer %h while the core clock was stopped", response_q[0]));
    end
    core_clock_stop = 1'b0;
    ring_cycles(15);
    if ((response_q.size() != 1) || (response_q[0] != frame(OP_ACK, NODE, 8'h07, 32'h2222))) begin
      fail("request after a ring reset with core_ack up got no correct answer");
    end

    ring_cycles(10);
    if (core_ack) begin
      fail("core_ack stuck after ring resets");
    end
    if (ring_request_count != core_request_count) begin
      fail($sformatf("ring raised %0d requests, core started %0d", ring_request_count, core_request_count));
    end
    $display("  ring requests %0d, core requests %0d", ring_request_count, core_request_count);
  endtask

  // Ring reset windows at the ports, edge by edge (doc/interface.rst, Resets, Ring reset alone). With r and s the
  // first and last edges at which ring_rst_n is sampled low: ring_out_valid is low at r + 4 to s + 4, frames sampled
  // at r + 3 to s + 3 are dropped, and every other frame is handled as usual, so one sampled at r + 2 goes out at
  // r + 3 and one sampled at s + 4 at s + 5.
  localparam int WINDOW_EDGES = 64;

  task automatic reset_window_run(input string what, input int first_low, input int last_low,
                                  input logic slot_valid [WINDOW_EDGES], input logic [47:0] slot_frame [WINDOW_EDGES],
                                  output logic out_valid [WINDOW_EDGES], output logic [47:0] out_frame [WINDOW_EDGES]);
    // Slot k and the pin value for edge k are set half a nanosecond after edge k - 1, ahead of the driver, which
    // presents the slot one nanosecond after that edge.
    wait (drive_q.size() == 0);
    @(posedge ring_clk);
    #0.5;
    for (int k = 1; k < WINDOW_EDGES; k++) begin
      send(slot_valid[k], slot_frame[k]);
      ring_rst_n <= !((k >= first_low) && (k <= last_low));
      @(posedge ring_clk);
      out_valid[k] = ring_out_valid;
      out_frame[k] = ring_out_frame;
      #0.5;
    end
    ring_rst_n <= 1'b1;
    out_valid[0] = 1'b0;
    out_frame[0] = '0;

    for (int k = 2; k < WINDOW_EDGES; k++) begin
      if ((k >= first_low + 4) && (k <= last_low + 4)) begin
        if (out_valid[k]) begin
          fail($sformatf("%s: ring_out_valid high at r + %0d, inside r + 4 to s + 4", what, k - first_low));
        end
      end else if (slot_valid[k - 1] && !for_node(slot_valid[k - 1], slot_frame[k - 1])
                   && !((k - 1 >= first_low + 3) && (k - 1 <= last_low + 3))) begin
        if (!out_valid[k] || (out_frame[k] != slot_frame[k - 1])) begin
          fail($sformatf("%s: frame sampled at r + %0d not forwarded at r + %0d (out %b %h)", what, k - 1 - first_low,
                         k - first_low, out_valid[k], out_frame[k]));
        end
      end
    end
  endtask

  task automatic test_ring_reset_window();
    localparam int R = 30;
    logic        slot_valid [WINDOW_EDGES];
    logic [47:0] slot_frame [WINDOW_EDGES];
    logic        out_valid [WINDOW_EDGES];
    logic [47:0] out_frame [WINDOW_EDGES];
    logic [47:0] id_response;
    logic [47:0] answer;
    longint latency;
    $display("%0t test_ring_reset_window", $realtime);
    id_response = frame(OP_ACK, NODE, 8'h00, {8'h52, 8'h53, 8'h42, 8'(TAPS)});

    // Foreign frames in every slot: the one sampled at r + 2 goes out at r + 3, those sampled at r + 3 to s + 3 are
    // dropped, and the one sampled at s + 4 goes out at s + 5. The reset is three edges long.
    for (int k = 0; k < WINDOW_EDGES; k++) begin
      slot_valid[k] = (k >= 2) && (k <= R + 12);
      slot_frame[k] = slot_valid[k] ? frame(2'(k % 4), NODE ^ 6'(1 + k % 7), 8'(k), 32'h9000_0000 + k) : '0;
    end
    reset_window_run("foreign frames", R, R + 2, slot_valid, slot_frame, out_valid, out_frame);
    if (!out_valid[R + 3] || out_valid[R + 4] || out_valid[R + 6] || !out_valid[R + 7]) begin
      fail("ring_out_valid around a ring reset of three edges is not high at r + 3, low at r + 4 to s + 4, high at s + 5");
    end

    // A response put out at r + 2 is sampled at r + 3. Foreign frames fill every other slot, so the response of
    // the read sampled at edge 2 waits for the empty slot at r + 2. The reset is three edges long.
    expect_write(8'h01, 32'h1);
    for (int k = 0; k < WINDOW_EDGES; k++) begin
      slot_valid[k] = (k >= 3) && (k <= R + 12) && (k != R + 2);
      slot_frame[k] = slot_valid[k] ? frame(2'(k % 4), NODE ^ 6'(1 + k % 7), 8'(k), 32'hA000_0000 + k) : '0;
    end
    slot_valid[2] = 1'b1;
    slot_frame[2] = frame(OP_READ, NODE, 8'h00, 32'h0);
    response_q.delete();
    reset_window_run("response at r + 2", R, R + 2, slot_valid, slot_frame, out_valid, out_frame);
    if (!out_valid[R + 3] || (out_frame[R + 3] != id_response)) begin
      fail($sformatf("response put out at r + 2 not sampled at r + 3 (out %b %h)", out_valid[R + 3], out_frame[R + 3]));
    end
    ring_cycles(40);
    if (response_q.size() != 1) begin
      fail($sformatf("%0d responses around a ring reset, expected the one at r + 3", response_q.size()));
    end
    response_q.delete();
    inplace_q.delete();
    expect_read(8'h00, {8'h52, 8'h53, 8'h42, 8'(TAPS)});

    // A request sampled at r + 2 while another is pending is answered nack retry at r + 3; the pending one is
    // abandoned without a response. Frames sampled at r + 3 are dropped, one sampled at s + 4 = r + 4 is
    // forwarded. The reset is one edge long.
    for (int k = 0; k < WINDOW_EDGES; k++) begin
      slot_valid[k] = (k >= R - 6) && (k <= R + 8) && (k != R - 2) && (k != R + 2);
      slot_frame[k] = slot_valid[k] ? frame(2'(k % 4), NODE ^ 6'(1 + k % 7), 8'(k), 32'hB000_0000 + k) : '0;
    end
    slot_valid[R - 2] = 1'b1;
    slot_frame[R - 2] = frame(OP_READ, NODE, 8'h00, 32'h0);
    slot_valid[R + 2] = 1'b1;
    slot_frame[R + 2] = frame(OP_READ, NODE, 8'h01, 32'h0);
    response_q.delete();
    reset_window_run("busy request at r + 2", R, R, slot_valid, slot_frame, out_valid, out_frame);
    if (out_valid[R - 1]) begin
      fail("request sampled at r - 2 was not taken");
    end
    if (!out_valid[R + 3] || (out_frame[R + 3] != frame(OP_NACK, NODE, 8'h01, 32'd1))) begin
      fail($sformatf("request sampled at r + 2 while busy not answered nack retry at r + 3 (out %b %h)", out_valid[R + 3],
                     out_frame[R + 3]));
    end
    ring_cycles(40);
    if (response_q.size() != 0) begin
      fail($sformatf("a request pending at a ring reset was answered: %h", response_q[0]));
    end
    response_q.delete();
    inplace_q.delete();
    expect_read(8'h01, 32'h1);

    // With the node idle, a request sampled at r + 2 is taken and abandoned (its write may or may not act), one
    // sampled at r + 3 is dropped and one sampled at s + 4 is taken and answered. The reset is two edges long.
    expect_write(8'h07, 32'h0);
    for (int k = 0; k < WINDOW_EDGES; k++) begin
      slot_valid[k] = 1'b0;
      slot_frame[k] = '0;
    end
    slot_valid[R + 2] = 1'b1;
    slot_frame[R + 2] = frame(OP_WRITE, NODE, 8'h07, 32'h155);
    slot_valid[R + 3] = 1'b1;
    slot_frame[R + 3] = frame(OP_WRITE, NODE, 8'h07, 32'h266);
    slot_valid[R + 5] = 1'b1;
    slot_frame[R + 5] = frame(OP_READ, NODE, 8'h00, 32'h0);
    response_q.delete();
    reset_window_run("idle requests at r + 2, r + 3 and s + 4", R, R + 1, slot_valid, slot_frame, out_valid, out_frame);
    if (out_valid[R + 3] || out_valid[R + 4] || out_valid[R + 6]) begin
      fail("request sampled at r + 2 or s + 4 not taken, or one sampled at r + 3 answered");
    end
    ring_cycles(40);
    if ((response_q.size() != 1) || (response_q[0] != id_response)) begin
      fail($sformatf("%0d responses after the ring reset, expected the ID read taken at s + 4", response_q.size()));
    end
    response_q.delete();
    inplace_q.delete();
    access(OP_READ, 8'h07, 32'h0, answer, latency);
    if ((answer != frame(OP_ACK, NODE, 8'h07, 32'h0)) && (answer != frame(OP_ACK, NODE, 8'h07, 32'h155))) begin
      fail($sformatf("BIST_INJECT after requests around a ring reset: %h", answer));
    end
  endtask

  initial begin
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_cycles(8);

    test_registers();
    test_counters();
    test_forwarding();
    test_coefficient_load();
    test_core_reset();
    test_ring_reset();
    test_ring_reset_window();

    ring_cycles(10);
    $display("requests taken %0d, final responses %0d", taken_count, final_count);
    if (errors == 0) begin
      $display("PASS phase %0d ps", phase_ps);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
