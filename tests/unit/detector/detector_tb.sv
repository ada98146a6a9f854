// Unit testbench of the slot manager and detector port with a behavioral sample store.
module detector_tb;

  localparam int READ_LATENCY = 4;
  localparam int BEATS = 9216;
  localparam int WORDS = 6144;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT SIGNALS
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [1:0]  cmd_op = 2'd0;
  logic        cmd_pair = 1'b0;
  logic        cmd_rsp_valid;
  logic        cmd_rsp_error;
  logic        land_valid;
  logic        land_pair;
  logic        alloc_req = 1'b0;
  logic        alloc_abandon = 1'b0;
  logic        alloc_pair;
  logic        fill_active = 1'b0;
  logic        fill_pair = 1'b0;
  logic        align_done = 1'b0;
  logic        align_done_pair = 1'b0;
  logic        bist_start_req = 1'b0;
  logic        bist_go;
  logic        bist_refused;
  logic        bist_running = 1'b0;
  logic        held_valid;
  logic        held_pair;
  logic        head_load;
  logic        head_ready;
  logic        redetect_accept;
  logic        iteration_running;
  logic        redetect_queued;
  logic [1:0]  pair_filling;
  logic [3:0]  pair_align;
  logic [1:0]  pair_held;
  logic        refused_pulse;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [47:0] det_data;
  logic        det_last;
  logic        det_rd_valid;
  logic        det_rd_pair;
  logic [1:0]  det_rd_bank;
  logic [10:0] det_rd_addr;
  logic [38:0] det_a_data;
  logic [38:0] det_b_data;
  logic        det_rd_data_valid;
  logic [1:0]  par_err_valid;
  logic [1:0]  par_err_pair;
  logic [25:0] par_err_word;

  rsb_slot_manager u_slot_manager (
    .clk               (clk),
    .reset             (reset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_pair          (cmd_pair),
    .cmd_rsp_valid     (cmd_rsp_valid),
    .cmd_rsp_error     (cmd_rsp_error),
    .land_valid        (land_valid),
    .land_pair         (land_pair),
    .alloc_req         (alloc_req),
    .alloc_abandon     (alloc_abandon),
    .alloc_pair        (alloc_pair),
    .fill_active       (fill_active),
    .fill_pair         (fill_pair),
    .align_done        (align_done),
    .align_done_pair   (align_done_pair),
    .bist_start_req    (bist_start_req),
    .bist_go           (bist_go),
    .bist_refused      (bist_refused),
    .bist_running      (bist_running),
    .held_valid        (held_valid),
    .held_pair         (held_pair),
    .head_load         (head_load),
    .head_ready        (head_ready),
    .redetect_accept   (redetect_accept),
    .iteration_running (iteration_running),
    .redetect_queued   (redetect_queued),
    .pair_filling      (pair_filling),
    .pair_align        (pair_align),
    .pair_held         (pair_held),
    .refused_pulse     (refused_pulse)
  );

  rsb_detector_port u_detector_port (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_data          (det_data),
    .det_last          (det_last),
    .det_rd_valid      (det_rd_valid),
    .det_rd_pair       (det_rd_pair),
    .det_rd_bank       (det_rd_bank),
    .det_rd_addr       (det_rd_addr),
    .det_a_data        (det_a_data),
    .det_b_data        (det_b_data),
    .det_rd_data_valid (det_rd_data_valid),
    .held_valid        (held_valid),
    .held_pair         (held_pair),
    .head_load         (head_load),
    .head_ready        (head_ready),
    .redetect_accept   (redetect_accept),
    .iteration_running (iteration_running),
    .redetect_queued   (redetect_queued),
    .par_err_valid     (par_err_valid),
    .par_err_pair      (par_err_pair),
    .par_err_word      (par_err_word)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR edge %0d: %s", cycle + 1, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // SAMPLE STORE
  // Slot s = 2 * pair + reader, word w in bank w % 3 at address w / 3.
  logic [38:0] store [4][3][2048];
  int          version [4] = '{1, 2, 3, 4};
  int          corrupt_slot = -1;
  int          corrupt_word = -1;
  int          corrupt_word_a = 100;
  int          corrupt_word_b = 4000;

  function automatic logic [5:0] sample_value(input int slot, input int position);
    int mixed;
    mixed = position * 37 + (position >> 5) * 11 + slot * 13 + version[slot] * 29;
    return 6'(mixed ^ (position >> 9));
  endfunction

  function automatic logic [38:0] store_word(input int slot, input int word);
    logic [38:0] value;
    value = '0;
    for (int lane = 0; lane < 6; lane++) begin
      value[6*lane +: 6] = sample_value(slot, 6 * word + lane);
    end
    for (int k = 0; k < 3; k++) begin
      value[36 + k] = ^value[12*k +: 12];
    end
    if ((slot == corrupt_slot) && (word == corrupt_word)) begin
      value[36] = !value[36];
    end
    return value;
  endfunction

  task automatic fill_slot(input int slot);
    for (int word = 0; word < WORDS; word++) begin
      store[slot][word % 3][word / 3] = store_word(slot, word);
    end
  endtask

  // Read requests presented in cycle t return during cycle t + 4.
  logic        read_pipe_valid [READ_LATENCY];
  logic [38:0] read_pipe_a [READ_LATENCY];
  logic [38:0] read_pipe_b [READ_LATENCY];
  int          reads_of_pair [2] = '{0, 0};

  always @(posedge clk) begin
    read_pipe_valid[0] <= det_rd_valid;
    read_pipe_a[0] <= store[2 * det_rd_pair][det_rd_bank][det_rd_addr];
    read_pipe_b[0] <= store[2 * det_rd_pair + 1][det_rd_bank][det_rd_addr];
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_pipe_valid[i] <= read_pipe_valid[i-1];
      read_pipe_a[i] <= read_pipe_a[i-1];
      read_pipe_b[i] <= read_pipe_b[i-1];
    end
    if (det_rd_valid) begin
      reads_of_pair[det_rd_pair] <= reads_of_pair[det_rd_pair] + 1;
      if (!held_valid) begin
        fail("read of a pair that is not held");
      end
      if (det_rd_bank == 2'd3) begin
        fail("read bank out of range");
      end
    end
  end

  assign det_rd_data_valid = read_pipe_valid[READ_LATENCY-1];
  assign det_a_data = read_pipe_a[READ_LATENCY-1];
  assign det_b_data = read_pipe_b[READ_LATENCY-1];

  // DETECTOR SCOREBOARD
  int          expect_pair = 0;
  int          expect_beat = 0;
  int          beats_taken = 0;
  int          first_beat_edge = -1;
  int          last_beat_edge = -1;
  int          iteration_cycles = -1;
  int          iterations_done = 0;
  logic        stall_seen = 1'b0;
  logic [47:0] stall_data;
  logic        stall_last;
  logic        check_no_bubble = 1'b0;

  function automatic logic [47:0] expected_beat(input int pair, input int beat);
    logic [47:0] value;
    for (int k = 0; k < 4; k++) begin
      value[12*k +: 6] = sample_value(2 * pair, 4 * beat + k);
      value[12*k + 6 +: 6] = sample_value(2 * pair + 1, 4 * beat + k);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (stall_seen) begin
      if (!det_valid) begin
        fail("det_valid dropped before the beat was taken");
      end else if ((det_data != stall_data) || (det_last != stall_last)) begin
        fail("det_data changed under back-pressure");
      end
    end
    stall_seen <= det_valid && !det_ready;
    stall_data <= det_data;
    stall_last <= det_last;

    if (check_no_bubble && !det_valid) begin
      fail("bubble in a running iteration with det_ready high");
    end

    if (det_valid && det_ready) begin
      if (det_data != expected_beat(expect_pair, expect_beat)) begin
        fail($sformatf("beat %0d of pair %0d: got %h expected %h", expect_beat, expect_pair, det_data, expected_beat(expect_pair, expect_beat)));
      end
      if (det_last != (expect_beat == BEATS - 1)) begin
        fail($sformatf("det_last wrong at beat %0d", expect_beat));
      end
      if (expect_beat == 0) begin
        first_beat_edge <= cycle + 1;
      end
      if (expect_beat == BEATS - 1) begin
        last_beat_edge <= cycle + 1;
        iteration_cycles <= cycle + 1 - first_beat_edge + 1;
        iterations_done <= iterations_done + 1;
        expect_beat <= 0;
      end else begin
        expect_beat <= expect_beat + 1;
      end
      beats_taken <= beats_taken + 1;
    end
  end

  // NO UNKNOWN CONTROL OUTPUT AFTER RESET
  int reset_low_edges = 0;

  always @(posedge clk) begin
    reset_low_edges <= reset ? 0 : reset_low_edges + 1;
    if ((reset_low_edges > 2) && $isunknown(det_valid)) begin
      fail("unknown det_valid after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(det_last)) begin
      fail("unknown det_last after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(cmd_ready)) begin
      fail("unknown cmd_ready after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(cmd_rsp_valid)) begin
      fail("unknown cmd_rsp_valid after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(cmd_rsp_error)) begin
      fail("unknown cmd_rsp_error after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(land_valid)) begin
      fail("unknown land_valid after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(det_rd_valid)) begin
      fail("unknown det_rd_valid after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(bist_go)) begin
      fail("unknown bist_go after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(bist_refused)) begin
      fail("unknown bist_refused after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(alloc_pair)) begin
      fail("unknown alloc_pair after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(pair_filling)) begin
      fail("unknown pair_filling after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(pair_align)) begin
      fail("unknown pair_align after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(pair_held)) begin
      fail("unknown pair_held after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(par_err_valid)) begin
      fail("unknown par_err_valid after reset");
    end
    if ((reset_low_edges > 2) && $isunknown(refused_pulse)) begin
      fail("unknown refused_pulse after reset");
    end
  end

  // READY AFTER ACCEPTANCE
  logic [1:0] accepted_history = 2'b00;

  always @(posedge clk) begin
    if ((accepted_history != 2'b00) && cmd_ready) begin
      fail("cmd_ready high within 2 cycles of an accepted command");
    end
    accepted_history <= {accepted_history[0], cmd_valid && cmd_ready};
  end

  // RESPONSE SCOREBOARD
  int   response_edge [$];
  logic response_error [$];
  int   refused_count = 0;

  always @(posedge clk) begin
    if (refused_pulse) begin
      refused_count <= refused_count + 1;
    end
    if (cmd_rsp_valid) begin
      if (response_edge.size() == 0) begin
        fail("response without a command");
      end else begin
        if (response_edge[0] + 3 != cycle + 1) begin
          fail($sformatf("response at edge %0d for a command accepted at edge %0d", cycle + 1, response_edge[0]));
        end
        if (cmd_rsp_error != response_error[0]) begin
          fail($sformatf("response error %0d, expected %0d (accepted at edge %0d)", cmd_rsp_error, response_error[0], response_edge[0]));
        end
        void'(response_edge.pop_front());
        void'(response_error.pop_front());
      end
    end
  end

  // PARITY ERROR MONITOR
  int parity_seen [2] = '{0, 0};

  always @(posedge clk) begin
    if (par_err_valid[0]) begin
      parity_seen[0] <= parity_seen[0] + 1;
      if ((par_err_word[12:0] != 13'(corrupt_word_a)) || (par_err_pair[0] != expect_pair[0])) begin
        fail($sformatf("path 0 error at word %0d", par_err_word[12:0]));
      end
    end
    if (par_err_valid[1]) begin
      parity_seen[1] <= parity_seen[1] + 1;
      if ((par_err_word[25:13] != 13'(corrupt_word_b)) || (par_err_pair[1] != expect_pair[0])) begin
        fail($sformatf("path 1 error at word %0d", par_err_word[25:13]));
      end
    end
  end

  // LANDING, BIST MODEL
  int land_count = 0;
  int bist_go_count = 0;
  int bist_refused_count = 0;
  int bist_length = 40;

  always @(posedge clk) begin
    if (land_valid) begin
      land_count <= land_count + 1;
    end
    if (bist_refused) begin
      bist_refused_count <= bist_refused_count + 1;
    end
    if (bist_go) begin
      bist_go_count <= bist_go_count + 1;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (bist_go) begin
        @(negedge clk);
        bist_running = 1'b1;
        repeat (bist_length) @(negedge clk);
        bist_running = 1'b0;
      end
    end
  end

  // COMMAND DRIVER
  int last_accept_edge = 0;

  // Drives one command and returns once it is accepted, with the accepting edge.
  task automatic command(input logic [1:0] op, input logic pair, input logic expect_error);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_pair = pair;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    last_accept_edge = cycle + 1;
    response_edge.push_back(cycle + 1);
    response_error.push_back(expect_error);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_ready();
    @(negedge clk);
    while (!cmd_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_responses();
    while (response_edge.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // INGEST AND REALIGN STAND-IN
  // Allocates a sector at the next edge, fills it for fill_cycles and lands it align_cycles later.
  int sector_pair = -1;

  task automatic allocate(output int pair);
    @(negedge clk);
    alloc_req = 1'b1;
    #0.1;
    pair = int'(alloc_pair);
    @(negedge clk);
    alloc_req = 1'b0;
  endtask

  task automatic land_sector(input int pair, input int fill_cycles, input int align_cycles);
    fill_active = 1'b1;
    fill_pair = pair[0];
    version[2 * pair] = version[2 * pair] + 4;
    version[2 * pair + 1] = version[2 * pair + 1] + 4;
    fill_slot(2 * pair);
    fill_slot(2 * pair + 1);
    repeat (fill_cycles) @(negedge clk);
    fill_active = 1'b0;
    repeat (align_cycles) @(negedge clk);
    align_done = 1'b1;
    align_done_pair = pair[0];
    @(negedge clk);
    align_done = 1'b0;
  endtask

  task automatic sector(input int expect_pair_of_sector);
    int pair;
    allocate(pair);
    if (pair != expect_pair_of_sector) begin
      fail($sformatf("sector allocated to pair %0d, expected %0d", pair, expect_pair_of_sector));
    end
    land_sector(pair, 20, 10);
  endtask

  task automatic check_state(input logic [1:0] filling, input logic [3:0] align, input logic [1:0] held);
    @(negedge clk);
    @(negedge clk);
    if ((pair_filling != filling) || (pair_align != align) || (pair_held != held)) begin
      fail($sformatf("pair state filling %b align %b held %b, expected %b %b %b", pair_filling, pair_align, pair_held, filling, align, held));
    end
  endtask

  // ITERATION TASKS
  int first_sample_cycles = -1;
  int worst_first_sample = 0;
  int head_load_cycles = -1;

  task automatic hold(input int pair);
    int start;
    command(2'd0, pair[0], 1'b0);
    start = last_accept_edge;
    expect_pair = pair;
    expect_beat = 0;
    wait_ready();
    head_load_cycles = cycle + 1 - start;
  endtask

  // Redetect with no iteration running, measuring the first sample.
  task automatic redetect_measure();
    int start;
    command(2'd1, expect_pair[0], 1'b0);
    start = last_accept_edge;
    while (!(det_valid)) begin
      @(negedge clk);
    end
    first_sample_cycles = cycle + 1 - start;
    if (first_sample_cycles > worst_first_sample) begin
      worst_first_sample = first_sample_cycles;
    end
    if (first_sample_cycles > 7) begin
      fail($sformatf("first sample after %0d cycles", first_sample_cycles));
    end
  endtask

  task automatic wait_iterations(input int count);
    int target;
    target = iterations_done + count;
    while (iterations_done < target) begin
      @(negedge clk);
    end
  endtask

  // TESTS
  int pair;
  int target;
  int edge_of_last;
  int base_refused;

  initial begin
    for (int s = 0; s < 4; s++) begin
      fill_slot(s);
    end
    for (int i = 0; i < READ_LATENCY; i++) begin
      read_pipe_valid[i] = 1'b0;
    end
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    if (!cmd_ready) begin
      fail("cmd_ready low after reset");
    end
    if (det_valid) begin
      fail("det_valid high after reset");
    end

    // Refusals with nothing landed
    command(2'd0, 1'b0, 1'b1);
    command(2'd1, 1'b0, 1'b1);
    command(2'd2, 1'b1, 1'b1);
    command(2'd3, 1'b0, 1'b1);
    wait_responses();
    check_state(2'b00, 4'b0000, 2'b00);
    if (refused_count != 4) begin
      fail($sformatf("refused count %0d, expected 4", refused_count));
    end

    // First sectors alternate, starting at pair 0
    sector(0);
    check_state(2'b00, 4'b0010, 2'b00);
    if (land_count != 1) begin
      fail("land_valid missing");
    end

    // Hold refused while the pair fills again (DR3): allocate to pair 1, then pair 0 again
    allocate(pair);
    if (pair != 1) begin
      fail("second sector not on pair 1");
    end
    fill_active = 1'b1;
    fill_pair = 1'b1;
    command(2'd0, 1'b1, 1'b1);
    wait_responses();
    check_state(2'b10, 4'b0110, 2'b00);

    // Hold pair 0 while pair 1 fills: head load, then cmd_ready returns
    hold(0);
    $display("head load: cmd_ready back %0d cycles after the hold was accepted", head_load_cycles);
    wait_responses();
    check_state(2'b10, 4'b0110, 2'b01);
    land_sector(1, 5, 10);
    check_state(2'b00, 4'b1010, 2'b01);

    // Hold of the other pair, or of the held pair again, is refused
    command(2'd0, 1'b1, 1'b1);
    command(2'd0, 1'b0, 1'b1);
    // Release with nothing running is accepted; hold again
    command(2'd2, 1'b0, 1'b0);
    hold(0);
    wait_responses();

    // Allocation skips the held pair: previous is 1, candidate 0 is held, so pair 1 again
    sector(1);
    check_state(2'b00, 4'b1010, 2'b01);

    // Redetect: first sample, full iteration with det_ready high, no bubble
    @(negedge clk);
    det_ready = 1'b1;
    redetect_measure();
    $display("first sample after hold: %0d cycles", first_sample_cycles);
    check_no_bubble = 1'b1;
    wait_iterations(1);
    check_no_bubble = 1'b0;
    @(negedge clk);
    $display("iteration: %0d cycles for %0d beats", iteration_cycles, BEATS);
    if (iteration_cycles != BEATS) begin
      fail("iteration longer than 9216 cycles");
    end
    if (det_valid || iteration_running) begin
      fail("iteration still running after det_last");
    end

    // Redetect in the cycle after det_last
    redetect_measure();
    $display("first sample right after an iteration: %0d cycles", first_sample_cycles);

    // Queued redetect: starts right after det_last with no bubble; a second one is refused
    check_no_bubble = 1'b1;
    command(2'd1, expect_pair[0], 1'b0);
    command(2'd1, expect_pair[0], 1'b1);
    // Release refused while an iteration runs or is queued
    command(2'd2, expect_pair[0], 1'b1);
    wait_iterations(2);
    check_no_bubble = 1'b0;
    @(negedge clk);
    $display("queued iteration: %0d cycles", iteration_cycles);
    if (iteration_cycles != BEATS) begin
      fail("queued iteration longer than 9216 cycles");
    end

    // Redetect decided in the same cycle as det_last is taken
    redetect_measure();
    check_no_bubble = 1'b1;
    edge_of_last = cycle + 1 + BEATS - 1;
    // Present so that the accepting edge is one before det_last is taken.
    while (cycle + 1 < edge_of_last - 1) begin
      @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_op = 2'd1;
    cmd_pair = expect_pair[0];
    if (!cmd_ready) begin
      fail("cmd_ready low before the late redetect");
    end
    last_accept_edge = cycle + 1;
    response_edge.push_back(cycle + 1);
    response_error.push_back(1'b0);
    @(negedge clk);
    cmd_valid = 1'b0;
    wait_iterations(2);
    check_no_bubble = 1'b0;
    @(negedge clk);
    if (iteration_cycles != BEATS) begin
      fail("iteration after a late redetect not back to back");
    end
    if (det_valid || iteration_running || redetect_queued) begin
      fail("late redetect ran more than once");
    end

    // Back-pressure with random det_ready over one iteration and a half
    fork
      begin
        for (int i = 0; i < 3 * BEATS; i++) begin
          @(negedge clk);
          det_ready = ($urandom_range(0, 99) < 60);
        end
        @(negedge clk);
        det_ready = 1'b1;
      end
      begin
        redetect_measure();
        command(2'd1, expect_pair[0], 1'b0);
        wait_iterations(2);
      end
    join
    $display("back-pressure: %0d beats taken so far, data and stability checked", beats_taken);

    // Parity errors on both paths
    corrupt_slot = 2 * expect_pair;
    corrupt_word = corrupt_word_a;
    fill_slot(corrupt_slot);
    corrupt_slot = 2 * expect_pair + 1;
    corrupt_word = corrupt_word_b;
    fill_slot(corrupt_slot);
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    redetect_measure();
    wait_iterations(1);
    $display("parity errors seen: path 0 %0d, path 1 %0d", parity_seen[0], parity_seen[1]);
    if (parity_seen[0] != 1 || parity_seen[1] != 1) begin
      fail("parity error not reported exactly once per corrupted word read");
    end
    corrupt_slot = -1;
    corrupt_word = -1;
    fill_slot(2 * expect_pair);
    fill_slot(2 * expect_pair + 1);

    // BIST start refused while held
    wait_responses();
    @(negedge clk);
    bist_start_req = 1'b1;
    @(negedge clk);
    bist_start_req = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_refused_count != 1 || bist_go_count != 0) begin
      fail("BIST start not refused while a pair is held");
    end

    // Release, then a BIST start in the cycle a command is accepted is refused
    command(2'd2, expect_pair[0], 1'b0);
    wait_responses();
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'd3;
    bist_start_req = 1'b1;
    if (!cmd_ready) begin
      fail("cmd_ready low before the BIST race");
    end
    response_edge.push_back(cycle + 1);
    response_error.push_back(1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    bist_start_req = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_refused_count != 2 || bist_go_count != 0) begin
      fail("BIST start not refused against a command in the same cycle");
    end
    wait_responses();

    // BIST start accepted: pairs idle, cmd_ready low until BIST ends, then pair 0 first
    @(negedge clk);
    bist_start_req = 1'b1;
    @(negedge clk);
    bist_start_req = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_go_count != 1) begin
      fail("BIST start not accepted");
    end
    check_state(2'b00, 4'b0000, 2'b00);
    while (bist_running || !cmd_ready) begin
      if (cmd_ready) begin
        fail("cmd_ready high while BIST runs");
      end
      @(negedge clk);
    end
    command(2'd0, 1'b1, 1'b1);
    wait_responses();
    sector(0);
    sector(1);

    // Same-cycle ordering: hold of pair 0 and a first beat; allocation sees the hold
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'd0;
    cmd_pair = 1'b0;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    response_edge.push_back(cycle + 1);
    response_error.push_back(1'b0);
    @(negedge clk);
    cmd_valid = 1'b0;
    alloc_req = 1'b1;
    #0.1;
    if (alloc_pair != 1'b1) begin
      fail("allocation did not see the hold decided in the same cycle");
    end
    @(negedge clk);
    alloc_req = 1'b0;
    expect_pair = 0;
    expect_beat = 0;
    land_sector(1, 5, 5);
    wait_ready();
    wait_responses();

    // Same-cycle ordering: release of pair 0 and a first beat; allocation sees the release
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'd2;
    cmd_pair = 1'b0;
    response_edge.push_back(cycle + 1);
    response_error.push_back(1'b0);
    @(negedge clk);
    cmd_valid = 1'b0;
    alloc_req = 1'b1;
    #0.1;
    if (alloc_pair != 1'b0) begin
      fail("allocation did not see the release decided in the same cycle");
    end
    @(negedge clk);
    alloc_req = 1'b0;
    land_sector(0, 5, 5);
    wait_responses();

    // Abandoned sector: pair 1 gets a sector that is abandoned by the next first beat
    allocate(pair);
    if (pair != 1) begin
      fail("allocation after the release not on pair 1");
    end
    fill_active = 1'b1;
    fill_pair = 1'b1;
    repeat (5) @(negedge clk);
    alloc_req = 1'b1;
    alloc_abandon = 1'b1;
    #0.1;
    if (alloc_pair != 1'b0) begin
      fail("allocation after an abandoned sector not on pair 0");
    end
    @(negedge clk);
    alloc_req = 1'b0;
    alloc_abandon = 1'b0;
    fill_pair = 1'b0;
    check_state(2'b01, 4'b0001, 2'b00);
    // Realign drops the abandoned sector without an align_done; nothing lands until the next sector does
    target = land_count;
    repeat (3) @(negedge clk);
    check_state(2'b01, 4'b0001, 2'b00);
    if (land_count != target) begin
      fail("abandoned sector landed");
    end
    land_sector(0, 5, 5);
    check_state(2'b00, 4'b0010, 2'b00);
    if (land_count != target + 1) begin
      fail("sector after an abandoned one did not land");
    end
    command(2'd0, 1'b1, 1'b1);
    wait_responses();

    // Release taken at the det_last edge, with refill reads in flight, then a hold of the other pair at once
    sector(1);
    hold(0);
    redetect_measure();
    repeat (30) @(negedge clk);
    det_ready = 1'b0;
    wait_responses();
    repeat (30) @(negedge clk);
    det_ready = 1'b1;
    @(negedge clk);
    edge_of_last = first_beat_edge + BEATS - 1 + 30;
    while (cycle + 1 < edge_of_last) begin
      @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_op = 2'd2;
    cmd_pair = 1'b0;
    if (!cmd_ready) begin
      fail("cmd_ready low before the release at det_last");
    end
    response_edge.push_back(cycle + 1);
    response_error.push_back(1'b0);
    @(negedge clk);
    cmd_valid = 1'b0;
    if ((last_beat_edge != response_edge[response_edge.size() - 1]) || iteration_running) begin
      fail($sformatf("release at edge %0d, det_last taken at edge %0d", response_edge[response_edge.size() - 1], last_beat_edge));
    end
    hold(1);
    redetect_measure();
    wait_iterations(1);
    wait_responses();

    // Reset in mid-iteration
    redetect_measure();
    repeat (100) @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    if (det_valid || cmd_ready) begin
      fail("ports active during reset");
    end
    response_edge.delete();
    response_error.delete();
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    check_state(2'b00, 4'b0000, 2'b00);
    if (det_valid) begin
      fail("det_valid after reset");
    end
    expect_beat = 0;
    sector(0);

    $display("first sample worst %0d cycles, head load %0d cycles", worst_first_sample, head_load_cycles);
    $display("iterations %0d, beats %0d, refused %0d, landed %0d", iterations_done, beats_taken, refused_count, land_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
