`timescale 1ns/1ps

module rsb_tb;

  // SIZES AND CODES
  localparam int BEATS = 9216;
  localparam int POSITIONS = 36864;
  localparam int SECTORS = 32;
  localparam int COEFFS = 160;              // 16 phase sets at the largest TAPS
  localparam int COEFF_WORDS = 40;
  localparam int ALIGN_LIMIT = 64;
  localparam int FIRST_SAMPLE_LIMIT = 7;
  localparam int BIST_MIN_CYCLES = 20000;   // March C- makes 10 accesses per word of a 2048-word macro
  localparam logic [5:0] NODE = 6'h2a;
  localparam real RING_PERIOD_NS = 9.97;    // near 100 MHz and never in step with core_clk

  localparam int OP_HOLD = 0;
  localparam int OP_REDETECT = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_ILLEGAL = 3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_OFFSET_STAGED = 8'h04;
  localparam logic [7:0] REG_OFFSET_COMMITTED = 8'h05;
  localparam logic [7:0] REG_BIST_FAIL = 8'h06;
  localparam logic [7:0] REG_BIST_INJECT = 8'h07;
  localparam logic [7:0] REG_REFUSED_COUNT = 8'h08;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h09;
  localparam logic [7:0] REG_PARITY_ADDR = 8'h0c;
  localparam logic [7:0] REG_ACCESS_COUNT = 8'h20;
  localparam logic [7:0] REG_COEFF_STAGED = 8'h40;

  localparam logic [31:0] COMMAND_COMMIT = 32'h1;
  localparam logic [31:0] COMMAND_BIST_START = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR = 32'h4;

  // ring outcomes
  localparam int RING_ACK = 0;
  localparam int RING_RETRY = 1;
  localparam int RING_CORE_RESET = 2;
  localparam int RING_ILLEGAL = 3;
  localparam int RING_LOST = 4;

  // ring monitor events
  localparam int EVENT_TAKEN = 0;
  localparam int EVENT_NACK = 1;
  localparam int EVENT_RESPONSE = 2;
  localparam int EVENT_LOST = 3;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        ing_valid;
  logic        ing_first;
  logic [23:0] ing_a;
  logic [23:0] ing_b;
  logic [15:0] ing_timing;
  logic        det_valid;
  logic        det_ready;
  logic [47:0] det_data;
  logic        det_last;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic        cmd_pair;
  logic        cmd_rsp_valid;
  logic        cmd_rsp_error;
  logic        land_valid;
  logic        land_pair;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [47:0] ring_in_frame;
  logic        ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [5:0]  ring_node_id;
  logic        scan_clk_0;
  logic        scan_clk_1;
  logic        scan_clk_2;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  rsb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_first      (ing_first),
    .ing_a          (ing_a),
    .ing_b          (ing_b),
    .ing_timing     (ing_timing),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_last       (det_last),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_pair       (cmd_pair),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_error  (cmd_rsp_error),
    .land_valid     (land_valid),
    .land_pair      (land_pair),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .scan_clk_0     (scan_clk_0),
    .scan_clk_1     (scan_clk_1),
    .scan_clk_2     (scan_clk_2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    trace_from = -1;                   // port trace for debugging, +trace_from=N +trace_to=M
  int    trace_to = -1;
  int    ring_trace_from = -1;
  int    ring_trace_to = -1;
  int    seed = 1;
  real   period_ns = 1.0;
  bit    synthetic_cases = 1'b0;
  int    cyc = 0;                           // core edges so far; every process reads the same value at an edge
  int    rcyc = 0;                          // ring edges so far

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge ring_clk) rcyc <= rcyc + 1;

  // RANDOM NUMBERS
  // A local generator keeps every run repeatable whatever the simulator does with $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // FAILURES
  int errors = 0;
  int max_errors = 20;                      // +max_errors=N lets a debugging run go on past 20

  task automatic fail(input string message);
    errors++;
    $display("%0t ns, core cycle %0d: MISMATCH %s", $time, cyc, message);
    if (errors >= max_errors) begin
      $display("run %s stopped after %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("run %s ended at core cycle %0d with %0d mismatches", test_name, cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // SECTOR STORE
  logic [23:0] sec_a      [SECTORS][BEATS];
  logic [23:0] sec_b      [SECTORS][BEATS];
  logic [15:0] sec_timing [SECTORS][BEATS];    // driven on every beat, taken on beats 32b
  logic [47:0] sec_expect [SECTORS][BEATS];
  logic [7:0]  sec_coeff  [SECTORS][COEFFS];
  int          sec_offset [SECTORS];
  string       sec_name   [SECTORS];
  int          sectors_made = 0;
  int          taps = 8;

  logic [67:0] case_beats  [BEATS];
  logic [47:0] case_expect [BEATS];
  logic [31:0] case_config [64];

  function automatic int sample_value(input logic [5:0] bits);
    return bits[5] ? int'(bits) - 64 : int'(bits);
  endfunction

  // x[q] of the filter: zero where no B sample of the sector lands
  function automatic int raw_b(input int s, input int q);
    int i;
    if (q < 0 || q >= POSITIONS) return 0;
    i = q - sec_offset[s];
    if (i < 0 || i >= POSITIONS) return 0;
    return sample_value(sec_b[s][i >> 2][6 * (i & 3) +: 6]);
  endfunction

  function automatic void make_expect(input int s);
    int p;
    int value;
    int shift;
    int phase_set;
    int sum;
    int y;
    logic [15:0] word;
    logic [47:0] beat;
    for (int n = 0; n < BEATS; n++) begin
      beat = '0;
      for (int l = 0; l < 4; l++) begin
        p = 4 * n + l;
        word = sec_timing[s][32 * (p >> 7)];
        value = 128 * int'(word[7:0]) + int'($signed(word[15:8])) * (p & 127);
        shift = value >>> 15;
        phase_set = (value >> 11) & 15;
        sum = 0;
        for (int k = 0; k < taps; k++) begin
          sum += int'($signed(sec_coeff[s][phase_set * taps + k])) * raw_b(s, p + shift + k - taps / 2 + 1);
        end
        y = (sum + 32) >>> 6;
        if (y > 31) y = 31;
        if (y < -32) y = -32;
        beat[12 * l +: 6] = sec_a[s][n][6 * l +: 6];
        beat[12 * l + 6 +: 6] = 6'(y);
      end
      sec_expect[s][n] = beat;
    end
  endfunction

  function automatic logic [31:0] coeff_word(input int s, input int m);
    return {sec_coeff[s][4 * m + 3], sec_coeff[s][4 * m + 2], sec_coeff[s][4 * m + 1], sec_coeff[s][4 * m]};
  endfunction

  function automatic void default_coeff(input int s);
    for (int i = 0; i < COEFFS; i++) sec_coeff[s][i] = 8'd0;
    for (int phase_set = 0; phase_set < 16; phase_set++) sec_coeff[s][phase_set * taps + taps / 2 - 1] = 8'd64;
  endfunction

  function automatic void random_coeff(input int s);
    for (int i = 0; i < COEFFS; i++) sec_coeff[s][i] = 8'd0;
    for (int i = 0; i < 16 * taps; i++) sec_coeff[s][i] = 8'(random_range(-40, 40));
    for (int phase_set = 0; phase_set < 16; phase_set++) sec_coeff[s][phase_set * taps + taps / 2 - 1] = 8'(random_range(30, 70));
  endfunction

  function automatic int new_sector(input string name);
    int s;
    s = sectors_made;
    if (sectors_made >= SECTORS) begin
      $display("sector store full");
      $display("BENCH FAIL");
      $finish;
    end
    sectors_made++;
    sec_name[s] = name;
    return s;
  endfunction

  // timing styles: 0 all zero, 1 random, 2 the phase-wrap pair of blocks
  function automatic void fill_samples(input int s, input int timing_style);
    logic [15:0] block_word;
    for (int n = 0; n < BEATS; n++) begin
      sec_a[s][n] = 24'(random_word());
      sec_b[s][n] = 24'(random_word());
      if (n % 32 == 0) begin
        case (timing_style)
          0: block_word = 16'h0000;
          1: block_word = 16'(random_word());
          default: block_word = ((n / 32) % 2 == 0) ? 16'hff00 : 16'h40f8;
        endcase
        sec_timing[s][n] = block_word;
      end else begin
        sec_timing[s][n] = 16'(random_word());
      end
    end
  endfunction

  // a sector with fresh samples and the configuration of sector like
  function automatic int sector_like(input int like, input string name);
    int s;
    s = new_sector(name);
    sec_offset[s] = sec_offset[like];
    for (int i = 0; i < COEFFS; i++) sec_coeff[s][i] = sec_coeff[like][i];
    fill_samples(s, 1);
    make_expect(s);
    return s;
  endfunction

  // a sector with the reset configuration (offset given, pass-through coefficients)
  function automatic int plain_sector(input string name, input int offset);
    int s;
    s = new_sector(name);
    sec_offset[s] = offset;
    default_coeff(s);
    fill_samples(s, 1);
    make_expect(s);
    return s;
  endfunction

  function automatic void synthetic_case(input int s, input string name);
    sec_offset[s] = 0;
    random_coeff(s);
    fill_samples(s, 1);
    case (name)
      "pass": begin
        default_coeff(s);
        fill_samples(s, 0);
      end
      "neg64": sec_offset[s] = -64;
      "pos63": sec_offset[s] = 63;
      "pos5": sec_offset[s] = 5;
      "dr1": fill_samples(s, 2);
      "zone_old": sec_offset[s] = -17;
      "zone_new": sec_offset[s] = 29;
      default: ;
    endcase
    make_expect(s);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int s);
    string folder;
    int mismatches;
    s = new_sector(name);
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "beats.hex"}) || !file_exists({folder, "config.hex"}) || !file_exists({folder, "expect.hex"})) begin
      if (!synthetic_cases) fail($sformatf("test case %s is missing; model/gen_cases.py writes it", name));
      synthetic_case(s, name);
      return;
    end
    for (int i = 0; i < 64; i++) case_config[i] = 32'hffff_ffff;
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_config[0] != 32'(taps)) begin
      fail($sformatf("case %s was written for TAPS %0d but the design has TAPS %0d", name, case_config[0], taps));
    end
    sec_offset[s] = int'($signed(case_config[1][7:0]));
    for (int i = 0; i < COEFFS; i++) sec_coeff[s][i] = 8'd0;
    for (int m = 0; m < 4 * taps; m++) begin
      for (int j = 0; j < 4; j++) sec_coeff[s][4 * m + j] = case_config[2 + m][8 * j +: 8];
    end
    for (int n = 0; n < BEATS; n++) begin
      if (case_beats[n][64] != (n == 0)) fail($sformatf("case %s beat %0d has first = %0d", name, n, case_beats[n][64]));
      sec_timing[s][n] = case_beats[n][63:48];
      sec_b[s][n] = case_beats[n][47:24];
      sec_a[s][n] = case_beats[n][23:0];
    end

    // The testbench computes every case from the specification as well, so a model and a bench that read the
    // formula differently are caught before any RTL runs.
    make_expect(s);
    mismatches = 0;
    for (int n = 0; n < BEATS; n++) begin
      if (sec_expect[s][n] !== case_expect[n]) begin
        if (mismatches < 3) begin
          fail($sformatf("case %s beat %0d: model expects %012h, testbench computes %012h", name, n, case_expect[n], sec_expect[s][n]));
        end
        mismatches++;
      end
      sec_expect[s][n] = case_expect[n];
    end
    if (mismatches > 0) fail($sformatf("case %s: %0d beats differ between the model and the testbench", name, mismatches));
    $display("case %s loaded: offset %0d", name, sec_offset[s]);
  endtask

  // RING DRIVER
  logic [48:0] ring_tx_frame [$];           // {valid, frame}
  int          ring_tx_edge  [$];           // earliest ring edge at which the node samples it

  always @(posedge ring_clk) begin : ring_driver
    if (ring_tx_frame.size() > 0 && rcyc + 1 >= ring_tx_edge[0]) begin
      ring_in_valid <= ring_tx_frame[0][48];
      ring_in_frame <= ring_tx_frame[0][47:0];
      void'(ring_tx_frame.pop_front());
      void'(ring_tx_edge.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_frame <= {16'(random_word()), random_word()};
    end
  end

  task automatic ring_send(input logic valid, input logic [47:0] frame, input int edge_at);
    ring_tx_frame.push_back({valid, frame});
    ring_tx_edge.push_back(edge_at);
  endtask

  function automatic logic [47:0] request_frame(input int op, input logic [7:0] register, input logic [31:0] data);
    return {2'(op), NODE, register, data};
  endfunction

  // a frame this node must forward: requests for other nodes and responses of any node
  function automatic logic [47:0] foreign_frame();
    logic [47:0] frame;
    frame = {16'(random_word()), random_word()};
    if (frame[47:46] < 2'd2 && frame[45:40] == NODE) frame[45:40] = NODE ^ 6'h01;
    return frame;
  endfunction

  // RING MONITOR
  bit          ring_rst_at [16];
  logic        ring_prev_valid = 1'b0;
  logic [47:0] ring_prev_frame = '0;
  bit          ring_outstanding = 1'b0;
  int          ring_outstanding_op = 0;
  logic [7:0]  ring_outstanding_register = '0;
  int          ring_reset_last_edge = 0;
  int          ring_last_forward_edge = 0;
  int          ring_last_response_edge = 0;
  int          ring_event_kind [$];
  int          ring_event_code [$];
  logic [31:0] ring_event_data [$];
  time         core_rst_low_time = 0;

  // registers updated at edges r + 3 to s + 3 take their reset values
  function automatic bit ring_in_reset(input int edge_number);
    if (edge_number < 3) return 1'b1;
    return !ring_rst_at[(edge_number - 3) % 16];
  endfunction

  // what the ports showed at the latest ring edges, for checks around a ring reset
  localparam int RING_LOG = 64;
  logic        ring_log_in_valid  [RING_LOG];
  logic [47:0] ring_log_in_frame  [RING_LOG];
  logic        ring_log_out_valid [RING_LOG];
  logic [47:0] ring_log_out_frame [RING_LOG];

  function automatic bit core_reset_recent();
    return !core_rst_n || ($time - core_rst_low_time < 120);
  endfunction

  task automatic ring_event(input int kind, input int code, input logic [31:0] data);
    ring_event_kind.push_back(kind);
    ring_event_code.push_back(code);
    ring_event_data.push_back(data);
  endtask

  always @(posedge ring_clk) begin : ring_monitor
    int e;
    bit ours;
    e = rcyc;
    if (e >= ring_trace_from && e <= ring_trace_to) begin
      $display("ring trace %0d: rst %0b in %0b %012h out %0b %012h", e, ring_rst_n, ring_in_valid, ring_in_frame, ring_out_valid, ring_out_frame);
    end
    ring_rst_at[e % 16] = ring_rst_n;
    ring_log_in_valid[e % RING_LOG] = ring_in_valid;
    ring_log_in_frame[e % RING_LOG] = ring_in_frame;
    ring_log_out_valid[e % RING_LOG] = ring_out_valid;
    ring_log_out_frame[e % RING_LOG] = ring_out_frame;
    ours = ring_prev_valid && ring_prev_frame[47:46] < 2'd2 && ring_prev_frame[45:40] == NODE;
    if (e >= 6) begin
      // Ring reset alone: ring_out_valid is low at edges r + 4 to s + 4 and the frames sampled at r + 3 to s + 3
      // are dropped. The frame sampled at r + 2 is handled as usual at r + 3.
      if (ring_in_reset(e - 1)) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid is high while the ring node is in reset");
        if (ours) ring_event(EVENT_LOST, 0, '0);
        ring_outstanding = 1'b0;
        ring_reset_last_edge = e;
      end else if (ring_prev_valid && !ours) begin
        if (ring_out_valid !== 1'b1 || ring_out_frame !== ring_prev_frame) begin
          fail($sformatf("ring frame %012h was not forwarded unchanged one ring cycle later (out valid %0b frame %012h)",
                         ring_prev_frame, ring_out_valid, ring_out_frame));
        end
        ring_last_forward_edge = e;
      end else if (ours) begin
        if (ring_out_valid === 1'b0) begin
          if (ring_outstanding) fail("the ring node took a request while another was pending");
          ring_outstanding = 1'b1;
          ring_outstanding_op = int'(ring_prev_frame[47:46]);
          ring_outstanding_register = ring_prev_frame[39:32];
          ring_event(EVENT_TAKEN, 0, '0);
        end else if (ring_out_frame[47:46] != 2'd3 || ring_out_frame[45:40] != NODE || ring_out_frame[39:32] != ring_prev_frame[39:32]) begin
          fail($sformatf("request %012h was answered in place with %012h", ring_prev_frame, ring_out_frame));
          ring_event(EVENT_NACK, RING_ILLEGAL, ring_out_frame[31:0]);
        end else begin
          case (int'(ring_out_frame[1:0]))
            RING_RETRY: begin
              if (!ring_outstanding && e - ring_reset_last_edge > 24) fail("nack retry from a ring node with no request pending");
            end
            RING_CORE_RESET: begin
              if (!core_reset_recent()) fail("nack core-in-reset while core_rst_n has been high for over 100 ns");
            end
            default: fail($sformatf("in-place nack with reason %0d", ring_out_frame[1:0]));
          endcase
          ring_event(EVENT_NACK, int'(ring_out_frame[1:0]), ring_out_frame[31:0]);
        end
      end else if (ring_out_valid === 1'b1) begin
        if (!ring_outstanding) begin
          fail($sformatf("frame %012h on ring_out with nothing to forward or answer", ring_out_frame));
        end else if (ring_out_frame[45:40] != NODE || ring_out_frame[39:32] != ring_outstanding_register || ring_out_frame[47:46] < 2'd2) begin
          fail($sformatf("response %012h does not answer the pending request to register %02h", ring_out_frame, ring_outstanding_register));
          ring_outstanding = 1'b0;
          ring_event(EVENT_RESPONSE, RING_ILLEGAL, ring_out_frame[31:0]);
        end else begin
          if (ring_out_frame[47:46] == 2'd2) begin
            if (ring_outstanding_op == 1 && ring_out_frame[31:0] != 32'd0) fail("a write was acknowledged with data other than 0");
            ring_event(EVENT_RESPONSE, RING_ACK, ring_out_frame[31:0]);
          end else begin
            if (ring_out_frame[1:0] == 2'd2 && !core_reset_recent()) fail("nack core-in-reset with the core out of reset");
            if (ring_out_frame[1:0] == 2'd0) fail("final response is a nack with reason 0");
            ring_event(EVENT_RESPONSE, int'(ring_out_frame[1:0]), ring_out_frame[31:0]);
          end
          ring_outstanding = 1'b0;
          ring_last_response_edge = e;
        end
      end
    end
    ring_prev_valid = ring_in_valid;
    ring_prev_frame = ring_in_frame;
  end

  // RING ACCESS
  task automatic ring_next_event(output int kind, output int code, output logic [31:0] data, input int wait_limit);
    int start;
    start = rcyc;
    while (ring_event_kind.size() == 0) begin
      @(posedge ring_clk);
      if (rcyc - start > wait_limit) begin
        fail($sformatf("no outcome from the ring node within %0d ring cycles", wait_limit));
        kind = EVENT_LOST;
        code = 0;
        data = '0;
        return;
      end
    end
    kind = ring_event_kind.pop_front();
    code = ring_event_code.pop_front();
    data = ring_event_data.pop_front();
  endtask

  // one attempt; outcome is RING_ACK, RING_RETRY, RING_CORE_RESET, RING_ILLEGAL or RING_LOST
  task automatic ring_try(input int op, input logic [7:0] register, input logic [31:0] data,
                          output int outcome, output logic [31:0] read_data);
    int kind;
    int code;
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    ring_send(1'b1, request_frame(op, register, data), 0);
    ring_next_event(kind, code, read_data, 64);
    if (kind == EVENT_TAKEN) ring_next_event(kind, code, read_data, 400);
    case (kind)
      EVENT_LOST: outcome = RING_LOST;
      default: outcome = code;
    endcase
  endtask

  task automatic ring_access(input int op, input logic [7:0] register, input logic [31:0] data, output logic [31:0] read_data);
    int outcome;
    for (int attempt = 0; attempt < 3000; attempt++) begin
      ring_try(op, register, data, outcome, read_data);
      if (outcome == RING_ACK) return;
      if (outcome == RING_ILLEGAL) begin
        fail($sformatf("ring %s of register %02h refused as illegal", op == 0 ? "read" : "write", register));
        return;
      end
      repeat (random_range(2, 8)) @(posedge ring_clk);
    end
    fail($sformatf("ring %s of register %02h still refused after 3000 attempts", op == 0 ? "read" : "write", register));
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    ring_access(0, register, 32'd0, value);
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] ignored;
    ring_access(1, register, value, ignored);
  endtask

  task automatic ring_expect(input int op, input logic [7:0] register, input logic [31:0] data, input int expected, input string what);
    int outcome;
    logic [31:0] read_data;
    ring_try(op, register, data, outcome, read_data);
    if (outcome != expected) fail($sformatf("%s: ring outcome %0d, expected %0d", what, outcome, expected));
  endtask

  task automatic check_register(input logic [7:0] register, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(register, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, register, value, expected));
  endtask

  // INGEST DRIVER
  int  job_sector [$];
  int  job_start  [$];                      // -1 at once, -2 the cycle after cmd_ready is seen high, -3 after job_idle
                                            // idle cycles that follow the previous beat, else the edge of the first beat
  int  job_from   [$];                      // first beat of the job; beat 0 carries ing_first, a later one continues
  int  job_beats  [$];                      // the job ends before this beat
  int  job_gap    [$];                      // percent of idle cycles inside the sector
  int  job_idle   [$];
  int  drv_last_edge = 0;                   // edge that samples the latest beat driven
  bit  drv_active = 1'b0;
  bit  drv_abort = 1'b0;
  bit  drv_junk = 1'b0;                     // idle cycles carry beats without ing_first
  int  drv_sector = -1;
  int  drv_beat = 0;
  int  drv_limit = 0;
  int  drv_gap = 0;
  int  drv_tag_sector = -1;                 // the sector of the beat on the port

  task automatic queue_job(input int s, input int start, input int from, input int to, input int gap, input int idle);
    job_sector.push_back(s);
    job_start.push_back(start);
    job_from.push_back(from);
    job_beats.push_back(to);
    job_gap.push_back(gap);
    job_idle.push_back(idle);
  endtask

  task automatic queue_sector(input int s, input int start, input int gap);
    queue_job(s, start, 0, BEATS, gap, 0);
  endtask

  task automatic queue_beats(input int s, input int start, input int count);
    queue_job(s, start, 0, count, 0, 0);
  endtask

  // beats from to to - 1 of sector s at one a cycle, the first one idle cycles after the previous beat driven;
  // from = 0 starts the sector with ing_first, a later from continues it
  task automatic queue_after(input int s, input int idle, input int from, input int to);
    queue_job(s, -3, from, to, 0, idle);
  endtask

  function automatic bit ingest_idle();
    return !drv_active && job_sector.size() == 0;
  endfunction

  always @(posedge core_clk) begin : ingest_driver
    bit start;
    bit drive;
    if (drv_abort) begin
      drv_active = 1'b0;
      drv_abort = 1'b0;
    end
    if (!drv_active && job_sector.size() > 0) begin
      start = 1'b0;
      if (job_start[0] == -1) start = 1'b1;
      else if (job_start[0] == -2) start = cmd_ready;
      else if (job_start[0] == -3) start = cyc + 1 >= drv_last_edge + job_idle[0] + 1;
      else if (cyc + 1 >= job_start[0]) start = 1'b1;
      if (start && job_start[0] >= 0 && cyc + 1 > job_start[0]) begin
        fail($sformatf("testbench started sector %s late, at edge %0d instead of %0d", sec_name[job_sector[0]], cyc + 1, job_start[0]));
      end
      if (start && job_start[0] == -3 && cyc + 1 > drv_last_edge + job_idle[0] + 1) begin
        fail($sformatf("testbench started beats of sector %s late, at edge %0d instead of %0d", sec_name[job_sector[0]], cyc + 1, drv_last_edge + job_idle[0] + 1));
      end
      if (start) begin
        drv_active = 1'b1;
        drv_sector = job_sector.pop_front();
        void'(job_start.pop_front());
        drv_beat = job_from.pop_front();
        drv_limit = job_beats.pop_front();
        drv_gap = job_gap.pop_front();
        void'(job_idle.pop_front());
      end
    end
    drive = drv_active && (drv_beat == 0 || drv_gap == 0 || random_range(0, 99) >= drv_gap);
    if (drive) begin
      ing_valid <= 1'b1;
      ing_first <= drv_beat == 0;
      ing_a <= sec_a[drv_sector][drv_beat];
      ing_b <= sec_b[drv_sector][drv_beat];
      ing_timing <= sec_timing[drv_sector][drv_beat];
      drv_tag_sector <= drv_sector;
      drv_last_edge = cyc + 1;
      drv_beat++;
      if (drv_beat >= drv_limit) drv_active = 1'b0;
    end else begin
      ing_valid <= drv_junk && !drv_active;
      ing_first <= 1'b0;
      ing_a <= 24'(random_word());
      ing_b <= 24'(random_word());
      ing_timing <= 16'(random_word());
    end
  end

  // DETECTOR READY
  int det_ready_percent = 100;

  always @(posedge core_clk) begin : ready_driver
    det_ready <= det_ready_percent >= 100 || random_range(0, 99) < det_ready_percent;
  end

  // CORE MODEL AND MONITOR
  bit   core_rst_at [16];
  bit   pair_filling [2];
  int   pair_aligning [2];
  bit   pair_has_data [2];
  bit   pair_held [2];
  int   pair_sector [2];
  int   pair_latest [2];                    // allocation number of the latest sector allocated to the pair
  int   prev_pair = 1;
  bit   in_sector = 1'b0;
  int   sector_beats = 0;
  int   flight_sector [$];
  int   flight_pair   [$];
  int   flight_last   [$];
  int   flight_number [$];
  int   allocations = 0;
  int   alloc_edge = -1;                    // edge, sector and pair of the latest allocation
  int   alloc_sector = -1;
  int   alloc_pair = -1;
  int   land_edge = -1;                     // edge of the latest land_valid
  bit   bist_watch = 1'b0;                  // an accepted BIST start is on its way to the core
  bit   bist_watch_low = 1'b0;
  int   bist_fall_edge = 0;
  bit   late_reported = 1'b0;
  bit   model_ingest_enable = 1'b1;
  bit   model_bist = 1'b0;
  int   bist_ack_edge = 0;
  bit   iter_running = 1'b0;
  bit   iter_queued = 1'b0;
  int   iter_pair = 0;
  int   iter_beat = 0;
  bit   iter_fresh = 1'b0;
  int   iter_accept_edge = 0;
  int   iter_first_edge = 0;
  bit   iter_ready_all = 1'b0;
  int   iterations_done = 0;
  int   continue_edge = -1;
  int   land_count = 0;
  int   refused_count = 0;
  int   cmd_quiet_until = -1;
  int   rsp_due      [$];
  int   rsp_accept   [$];
  bit   rsp_expected [$];
  bit   rsp_ambiguous [$];
  int   rsp_op       [$];
  int   rsp_pair     [$];
  bit   rsp_error_at [int];                 // by accepting edge
  bit   prev_det_valid = 1'b0;
  bit   prev_det_ready = 1'b0;
  bit   prev_det_last = 1'b0;
  logic [47:0] prev_det_data = '0;
  int   data_mismatches = 0;
  int   worst_align = -1;
  bit   report_lands = 1'b0;              // print every landing with its align cycles
  int   worst_first_sample = -1;
  int   worst_iteration = -1;

  // register mirror: what the next sector will use and what is staged
  logic [31:0] staged_word [COEFF_WORDS];
  logic [31:0] committed_word [COEFF_WORDS];
  int   staged_offset = 0;
  int   committed_offset = 0;

  function automatic bit core_in_reset(input int edge_number);
    if (edge_number < 3) return 1'b1;
    return !core_rst_at[(edge_number - 3) % 16];
  endfunction

  task automatic mirror_reset();
    for (int m = 0; m < COEFF_WORDS; m++) begin
      staged_word[m] = '0;
      for (int j = 0; j < 4; j++) begin
        if ((4 * m + j) % taps == taps / 2 - 1 && 4 * m + j < 16 * taps) staged_word[m][8 * j +: 8] = 8'd64;
      end
      committed_word[m] = staged_word[m];
    end
    staged_offset = 0;
    committed_offset = 0;
  endtask

  task automatic model_reset();
    for (int p = 0; p < 2; p++) begin
      pair_filling[p] = 1'b0;
      pair_aligning[p] = 0;
      pair_has_data[p] = 1'b0;
      pair_held[p] = 1'b0;
      pair_latest[p] = -1;
    end
    prev_pair = 1;
    in_sector = 1'b0;
    flight_sector.delete();
    flight_pair.delete();
    flight_last.delete();
    flight_number.delete();
    bist_watch = 1'b0;
    bist_watch_low = 1'b0;
    late_reported = 1'b0;
    model_ingest_enable = 1'b1;
    model_bist = 1'b0;
    iter_running = 1'b0;
    iter_queued = 1'b0;
    iter_fresh = 1'b0;
    continue_edge = -1;
    rsp_due.delete();
    rsp_accept.delete();
    rsp_expected.delete();
    rsp_ambiguous.delete();
    rsp_op.delete();
    rsp_pair.delete();
    cmd_quiet_until = -1;
    refused_count = 0;
    mirror_reset();
  endtask

  // called by a test right after a BIST start was seen to run
  task automatic model_bist_started(input int ack_edge);
    for (int p = 0; p < 2; p++) begin
      pair_filling[p] = 1'b0;
      pair_aligning[p] = 0;
      pair_has_data[p] = 1'b0;
      pair_latest[p] = -1;
    end
    prev_pair = 1;
    in_sector = 1'b0;
    flight_sector.delete();
    flight_pair.delete();
    flight_last.delete();
    flight_number.delete();
    model_bist = 1'b1;
    bist_ack_edge = ack_edge;
  endtask

  function automatic bit predict_error(input int op, input int p);
    case (op)
      OP_HOLD: return !(pair_aligning[p] == 0 && pair_has_data[p] && !pair_filling[p] && !pair_held[0] && !pair_held[1]);
      OP_REDETECT: return !(pair_held[p] && !(iter_running && iter_queued));
      OP_RELEASE: return !(pair_held[p] && !iter_running && !iter_queued);
      default: return 1'b1;
    endcase
  endfunction

  function automatic string op_name(input int op);
    case (op)
      OP_HOLD: return "hold";
      OP_REDETECT: return "redetect";
      OP_RELEASE: return "release";
      default: return "op 3";
    endcase
  endfunction

  always @(posedge core_clk) begin : core_monitor
    int e;
    int p;
    int op;
    int measured;
    bit expected_error;
    bit ambiguous;
    bit take;
    bit last_taken;
    bit last_beat_now;
    e = cyc;
    if (e >= trace_from && e <= trace_to) begin
      $display("trace %0d: rst %0b ing %0b%0b det v%0b r%0b l%0b %012h cmd v%0b r%0b op%0d p%0d rsp %0b%0b land %0b%0b",
               e, core_rst_n, ing_valid, ing_first, det_valid, det_ready, det_last, det_data, cmd_valid, cmd_ready,
               cmd_op, cmd_pair, cmd_rsp_valid, cmd_rsp_error, land_valid, land_pair);
    end
    core_rst_at[e % 16] = core_rst_n;
    if (!core_rst_n) core_rst_low_time = $time;

    if (e >= 6 && scan_out !== 24'd0) fail($sformatf("scan_out is %06h with test_mode low", scan_out));

    // outputs while the logic is in reset
    if (e >= 6 && (core_in_reset(e) || core_in_reset(e - 1))) begin
      if (det_valid !== 1'b0) fail("det_valid is high while the core is in reset");
      if (cmd_ready !== 1'b0) fail("cmd_ready is high while the core is in reset");
      if (cmd_rsp_valid !== 1'b0) fail("cmd_rsp_valid is high while the core is in reset");
      if (land_valid !== 1'b0) fail("land_valid is high while the core is in reset");
    end
    if (e >= 6 && core_in_reset(e - 1)) begin
      if (land_pair !== 1'b0) fail("land_pair is not 0 while the core is in reset");
      if (det_last !== 1'b0) fail("det_last is not 0 while the core is in reset");
      if (cmd_rsp_error !== 1'b0) fail("cmd_rsp_error is not 0 while the core is in reset");
    end

    if (core_in_reset(e)) begin
      model_reset();
      prev_det_valid = 1'b0;
    end else begin

      // once cmd_ready falls for an accepted BIST start, it stays low until the run ends
      if (bist_watch && !bist_watch_low && cmd_ready === 1'b0) begin
        bist_watch_low = 1'b1;
        bist_fall_edge = e;
      end else if (bist_watch_low && cmd_ready === 1'b1) begin
        if (e - bist_fall_edge < BIST_MIN_CYCLES) fail($sformatf("cmd_ready rose again %0d cycles after it fell for a BIST start", e - bist_fall_edge));
        bist_watch = 1'b0;
        bist_watch_low = 1'b0;
      end

      // end of BIST as the command port shows it
      if (model_bist && cmd_ready === 1'b1) begin
        model_bist = 1'b0;
        if (e - bist_ack_edge < BIST_MIN_CYCLES) begin
          fail($sformatf("cmd_ready rose %0d cycles after the BIST start; March C- needs at least %0d", e - bist_ack_edge, BIST_MIN_CYCLES));
        end
      end

      // command responses
      if (cmd_rsp_valid === 1'b1) begin
        if (rsp_due.size() == 0 || rsp_due[0] != e) begin
          fail("cmd_rsp_valid without a command accepted 3 cycles before");
        end else begin
          if (cmd_rsp_error !== rsp_expected[0]) begin
            if (rsp_ambiguous[0]) begin
              $display("core cycle %0d: %s of pair %0d at an edge shared with a state change answered error %0b", e, op_name(rsp_op[0]), rsp_pair[0], cmd_rsp_error);
              if (rsp_op[0] == OP_HOLD) pair_held[rsp_pair[0]] = !cmd_rsp_error;
              if (rsp_op[0] == OP_RELEASE) pair_held[rsp_pair[0]] = cmd_rsp_error;
            end else begin
              fail($sformatf("%s of pair %0d accepted at edge %0d answered error %0b, expected %0b", op_name(rsp_op[0]), rsp_pair[0], rsp_accept[0], cmd_rsp_error, rsp_expected[0]));
            end
          end
          if (cmd_rsp_error === 1'b1) refused_count++;
          rsp_error_at[rsp_accept[0]] = cmd_rsp_error;
          void'(rsp_due.pop_front());
          void'(rsp_accept.pop_front());
          void'(rsp_expected.pop_front());
          void'(rsp_ambiguous.pop_front());
          void'(rsp_op.pop_front());
          void'(rsp_pair.pop_front());
        end
      end
      if (rsp_due.size() > 0 && rsp_due[0] <= e && cmd_rsp_valid !== 1'b1) begin
        fail($sformatf("no cmd_rsp_valid 3 cycles after the %s accepted at edge %0d", op_name(rsp_op[0]), rsp_accept[0]));
        rsp_error_at[rsp_accept[0]] = rsp_expected[0];
        void'(rsp_due.pop_front());
        void'(rsp_accept.pop_front());
        void'(rsp_expected.pop_front());
        void'(rsp_ambiguous.pop_front());
        void'(rsp_op.pop_front());
        void'(rsp_pair.pop_front());
      end
      if (cmd_ready === 1'b1 && e <= cmd_quiet_until) fail("cmd_ready high within 2 cycles of an accepted command");

      // landing
      if (land_valid === 1'b1) begin
        if (flight_sector.size() == 0 || flight_last[0] < 0) begin
          fail($sformatf("land_valid for pair %0d with no complete sector waiting (%0d beats of the current sector taken)", land_pair, sector_beats));
        end else begin
          p = flight_pair[0];
          if (land_pair !== 1'(p)) fail($sformatf("sector %s landed with land_pair %0d, expected %0d", sec_name[flight_sector[0]], land_pair, p));
          measured = e - flight_last[0];
          if (measured > worst_align) worst_align = measured;
          if (report_lands) $display("core cycle %0d: %s landed in pair %0d, %0d cycles after its last beat", e, sec_name[flight_sector[0]], p, measured);
          pair_aligning[p]--;
          if (flight_number[0] == pair_latest[p]) begin
            pair_has_data[p] = 1'b1;
            pair_sector[p] = flight_sector[0];
          end
          land_edge = e;
          // a hold of p accepted at the edge before the landing may go either way
          for (int i = 0; i < rsp_op.size(); i++) begin
            if (rsp_op[i] == OP_HOLD && rsp_pair[i] == p && rsp_accept[i] == e - 1) rsp_ambiguous[i] = 1'b1;
          end
          void'(flight_sector.pop_front());
          void'(flight_pair.pop_front());
          void'(flight_last.pop_front());
          void'(flight_number.pop_front());
          land_count++;
          late_reported = 1'b0;
        end
      end

      // detector port
      take = det_valid === 1'b1 && det_ready === 1'b1;
      last_taken = 1'b0;
      if (prev_det_valid && !prev_det_ready) begin
        if (det_valid !== 1'b1) fail("det_valid fell while det_ready was low");
        else if (det_data !== prev_det_data || det_last !== prev_det_last) fail("det_data or det_last changed while det_ready was low");
      end
      if (det_valid === 1'b1 && !iter_running) fail("det_valid with no iteration running");
      if (continue_edge == e && det_valid !== 1'b1) fail("bubble between an iteration and the queued redetect");
      if (iter_fresh && det_valid === 1'b1) begin
        measured = e - iter_accept_edge;
        if (measured > worst_first_sample) worst_first_sample = measured;
        if (measured > FIRST_SAMPLE_LIMIT) fail($sformatf("first sample %0d cycles after the redetect, limit %0d", measured, FIRST_SAMPLE_LIMIT));
        iter_fresh = 1'b0;
      end
      if (iter_running && iter_beat > 0 && det_ready !== 1'b1) iter_ready_all = 1'b0;
      if (take && iter_running) begin
        if (iter_beat == 0) begin
          iter_first_edge = e;
          iter_ready_all = 1'b1;
        end
        if (det_data !== sec_expect[pair_sector[iter_pair]][iter_beat]) begin
          data_mismatches++;
          if (data_mismatches <= 8) begin
            fail($sformatf("pair %0d (%s) beat %0d: det_data %012h, expected %012h", iter_pair, sec_name[pair_sector[iter_pair]],
                           iter_beat, det_data, sec_expect[pair_sector[iter_pair]][iter_beat]));
          end
        end
        if (det_last !== (iter_beat == BEATS - 1)) fail($sformatf("det_last is %0b on beat %0d", det_last, iter_beat));
        if (iter_beat == BEATS - 1) begin
          last_taken = 1'b1;
          iterations_done++;
          if (iter_ready_all) begin
            measured = e - iter_first_edge + 1;
            if (measured > worst_iteration) worst_iteration = measured;
            if (measured > BEATS) fail($sformatf("iteration took %0d cycles with det_ready high, limit %0d", measured, BEATS));
          end
          if (data_mismatches > 8) fail($sformatf("%0d beats of this iteration differed", data_mismatches));
          data_mismatches = 0;
          iter_beat = 0;
          if (iter_queued) begin
            iter_queued = 1'b0;
            continue_edge = e + 1;
          end else begin
            iter_running = 1'b0;
          end
        end else begin
          iter_beat++;
        end
      end
      prev_det_valid = det_valid === 1'b1;
      prev_det_ready = det_ready === 1'b1;
      prev_det_last = det_last;
      prev_det_data = det_data;

      // commands, applied ahead of an allocation at the same edge
      last_beat_now = ing_valid === 1'b1 && ing_first !== 1'b1 && in_sector && sector_beats == BEATS - 1 && model_ingest_enable && !model_bist;
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        op = int'(cmd_op);
        p = int'(cmd_pair);
        if (model_bist || bist_watch_low) fail($sformatf("%s of pair %0d accepted while BIST runs", op_name(op), p));
        expected_error = predict_error(op, p);
        ambiguous = ((op == OP_REDETECT || op == OP_RELEASE) && last_taken)
                 || (op == OP_HOLD && last_beat_now && flight_pair[flight_pair.size() - 1] == p);
        if (!expected_error) begin
          case (op)
            OP_HOLD: pair_held[p] = 1'b1;
            OP_RELEASE: pair_held[p] = 1'b0;
            OP_REDETECT: begin
              if (iter_running) begin
                iter_queued = 1'b1;
              end else begin
                iter_running = 1'b1;
                iter_pair = p;
                iter_beat = 0;
                iter_fresh = 1'b1;
                iter_accept_edge = e;
              end
            end
            default: ;
          endcase
        end
        rsp_due.push_back(e + 3);
        rsp_accept.push_back(e);
        rsp_expected.push_back(expected_error);
        rsp_ambiguous.push_back(ambiguous);
        rsp_op.push_back(op);
        rsp_pair.push_back(p);
        cmd_quiet_until = e + 2;
      end

      // ingest
      if (ing_valid === 1'b1 && model_ingest_enable && !model_bist) begin
        if (ing_first === 1'b1) begin
          if (in_sector) begin
            p = flight_pair[flight_pair.size() - 1];
            pair_filling[p] = 1'b0;
            pair_aligning[p]--;
            void'(flight_sector.pop_back());
            void'(flight_pair.pop_back());
            void'(flight_last.pop_back());
            void'(flight_number.pop_back());
          end
          p = 1 - prev_pair;
          if (pair_held[p]) p = prev_pair;
          if (pair_aligning[p] >= 2) begin
            fail($sformatf("sector %s allocated to pair %0d, which still has %0d sectors neither landed nor abandoned",
                           sec_name[drv_tag_sector], p, pair_aligning[p]));
          end
          prev_pair = p;
          pair_filling[p] = 1'b1;
          pair_aligning[p]++;
          pair_has_data[p] = 1'b0;
          pair_latest[p] = allocations;
          flight_sector.push_back(drv_tag_sector);
          flight_pair.push_back(p);
          flight_last.push_back(-1);
          flight_number.push_back(allocations);
          allocations++;
          alloc_edge = e;
          alloc_sector = drv_tag_sector;
          alloc_pair = p;
          in_sector = 1'b1;
          sector_beats = 1;
        end else if (in_sector) begin
          sector_beats++;
        end
        if (in_sector && sector_beats == BEATS) begin
          pair_filling[flight_pair[flight_pair.size() - 1]] = 1'b0;
          flight_last[flight_last.size() - 1] = e;
          in_sector = 1'b0;
        end
      end

      // alignment deadline
      if (flight_sector.size() > 0 && flight_last[0] >= 0 && e - flight_last[0] > ALIGN_LIMIT && !late_reported) begin
        fail($sformatf("sector %s has not landed %0d cycles after its last beat", sec_name[flight_sector[0]], ALIGN_LIMIT));
        late_reported = 1'b1;
      end
    end
  end

  // COMMANDS
  // Test threads change inputs only at the falling edge: Verilator lets a thread's nonblocking write at a rising edge
  // reach the design at that same edge.
  task automatic command_drive(input int op, input int pair);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_op = 2'(op);
    cmd_pair = 1'(pair);
  endtask

  task automatic command_idle();
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_op = 2'(random_word());
    cmd_pair = 1'(random_word());
  endtask

  // holds cmd_valid from the next edge on until the command is accepted; returns the accepting edge
  task automatic command_wait_accept(output int accepted);
    int start;
    start = cyc;
    forever begin
      @(posedge core_clk);
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        accepted = cyc;
        return;
      end
      if (cyc - start > 60000) begin
        fail("command not accepted within 60000 cycles");
        accepted = cyc;
        return;
      end
    end
  endtask

  task automatic command_response(input int accepted, output bit error);
    while (!rsp_error_at.exists(accepted)) begin
      @(posedge core_clk);
      if (cyc > accepted + 8) begin
        fail($sformatf("no response recorded for the command accepted at edge %0d", accepted));
        error = 1'b1;
        return;
      end
    end
    error = rsp_error_at[accepted];
  endtask

  task automatic command(input int op, input int pair, input bit expect_error, input string what);
    int accepted;
    bit error;
    @(posedge core_clk);
    command_drive(op, pair);
    command_wait_accept(accepted);
    command_idle();
    command_response(accepted, error);
    if (error != expect_error) fail($sformatf("%s: %s of pair %0d answered error %0b", what, op_name(op), pair, error));
  endtask

  // the second command waits behind the first with cmd_valid held high, so it is taken in the first cycle cmd_ready allows
  task automatic command_pair(input int op_first, input int pair_first, input bit error_first,
                              input int op_second, input int pair_second, input bit error_second, input string what);
    int accepted_first;
    int accepted_second;
    bit error;
    @(posedge core_clk);
    command_drive(op_first, pair_first);
    command_wait_accept(accepted_first);
    command_drive(op_second, pair_second);
    command_wait_accept(accepted_second);
    command_idle();
    command_response(accepted_first, error);
    if (error != error_first) fail($sformatf("%s: %s of pair %0d answered error %0b", what, op_name(op_first), pair_first, error));
    command_response(accepted_second, error);
    if (error != error_second) fail($sformatf("%s: %s of pair %0d answered error %0b", what, op_name(op_second), pair_second, error));
  endtask

  // called at an edge; the command is sampled at the next one, which must accept it
  task automatic command_next_edge(input int op, input int pair, input bit expect_error, input string what);
    int target;
    int accepted;
    bit error;
    target = cyc + 1;
    command_drive(op, pair);
    command_wait_accept(accepted);
    command_idle();
    if (accepted != target) fail($sformatf("%s: command meant for edge %0d was accepted at edge %0d", what, target, accepted));
    command_response(accepted, error);
    if (error != expect_error) fail($sformatf("%s: %s of pair %0d answered error %0b", what, op_name(op), pair, error));
  endtask

  task automatic command_at(input int op, input int pair, input int target, input bit expect_error, input string what);
    int accepted;
    bit error;
    while (cyc < target - 1) @(posedge core_clk);
    command_drive(op, pair);
    command_wait_accept(accepted);
    command_idle();
    if (accepted != target) fail($sformatf("%s: command meant for edge %0d was accepted at edge %0d", what, target, accepted));
    command_response(accepted, error);
    if (error != expect_error) fail($sformatf("%s: %s of pair %0d answered error %0b", what, op_name(op), pair, error));
  endtask

  task automatic hold_and_redetect(input int pair, input string what);
    command_pair(OP_HOLD, pair, 1'b0, OP_REDETECT, pair, 1'b0, what);
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lands(input int count);
    int start;
    start = cyc;
    while (land_count < count) begin
      @(posedge core_clk);
      if (cyc - start > 4 * BEATS) begin
        fail($sformatf("waited %0d cycles for landing %0d", 4 * BEATS, count));
        return;
      end
    end
  endtask

  task automatic wait_iteration_end();
    int start;
    start = cyc;
    while (iter_running) begin
      @(posedge core_clk);
      if (cyc - start > 8 * BEATS) begin
        fail("iteration did not end");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_beat(input int s, input int beat);
    while (!(drv_active && drv_sector == s && drv_beat >= beat)) @(posedge core_clk);
  endtask

  task automatic wait_ingest_idle();
    while (!ingest_idle()) @(posedge core_clk);
  endtask

  // REDETECT LOOP
  bit redetect_loop_on = 1'b0;
  bit redetect_loop_running = 1'b0;

  task automatic redetect_loop();
    redetect_loop_running = 1'b1;
    while (redetect_loop_on) begin
      @(posedge core_clk);
      if (iter_running && !iter_queued && iter_beat > 200 && iter_beat < BEATS - 400) begin
        command(OP_REDETECT, iter_pair, 1'b0, "queued redetect");
      end
    end
    redetect_loop_running = 1'b0;
  endtask

  task automatic redetect_loop_stop();
    redetect_loop_on = 1'b0;
    while (redetect_loop_running) @(posedge core_clk);
  endtask

  // CONFIGURATION
  function automatic logic [31:0] offset_word(input int offset);
    return 32'(offset);
  endfunction

  // with no sector of the old set in the block, the load follows the commit at once
  task automatic check_load_done(input string what);
    logic [31:0] value;
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: STATUS.coeff_load_pending is still 1 at the first read after the commit", what));
    ring_expect(1, REG_COEFF_STAGED, staged_word[0], RING_ACK, {what, ": coefficient staging after the load"});
  endtask

  // stages and commits the offset and coefficients of sector s unless the next sector would use them already
  task automatic program_config(input int s);
    bit same;
    same = committed_offset == sec_offset[s];
    for (int m = 0; m < 4 * taps; m++) same &= committed_word[m] == coeff_word(s, m) && staged_word[m] == coeff_word(s, m);
    if (same) return;
    for (int m = 0; m < 4 * taps; m++) begin
      if (staged_word[m] != coeff_word(s, m)) begin
        ring_write(REG_COEFF_STAGED + 8'(m), coeff_word(s, m));
        staged_word[m] = coeff_word(s, m);
      end
    end
    if (staged_offset != sec_offset[s]) begin
      ring_write(REG_OFFSET_STAGED, offset_word(sec_offset[s]));
      staged_offset = sec_offset[s];
    end
    ring_write(REG_COMMAND, COMMAND_COMMIT);
    committed_offset = staged_offset;
    for (int m = 0; m < 4 * taps; m++) committed_word[m] = staged_word[m];
    if (ingest_idle() && flight_sector.size() == 0) check_load_done("commit with ingest idle");
  endtask

  // RESETS AND START
  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic start_run();
    logic [31:0] id;
    ring_read(REG_ID, id);
    if (id[31:8] != 24'h525342) fail($sformatf("ID reads %08h", id));
    taps = int'(id[7:0]);
    if (taps < 6 || taps > 10 || taps % 2 != 0) begin
      fail($sformatf("ID gives TAPS %0d", taps));
      taps = 8;
    end
    mirror_reset();
    $display("run %s: TAPS %0d", test_name, taps);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int held;
    int streamed [5];
    int clear_edge;
    logic [31:0] count;
    load_case("zero", held);
    for (int i = 0; i < 5; i++) streamed[i] = sector_like(held, $sformatf("stream%0d", i));
    program_config(held);
    queue_sector(held, -1, 0);
    for (int i = 0; i < 5; i++) queue_sector(streamed[i], -1, 0);

    // pair 0 held and read again and again while the other sectors land in pair 1
    wait_lands(1);
    hold_and_redetect(0, "workload hold");
    redetect_loop_on = 1'b1;
    fork
      redetect_loop();
    join_none

    // access counters over the sustained part
    wait_beat(streamed[1], 100);
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    clear_edge = cyc;
    wait_beat(streamed[4], 200);
    for (int m = 0; m < 14; m++) begin
      ring_read(REG_ACCESS_COUNT + 8'(m), count);
      if (count == 0 && m != 12) fail($sformatf("macro %0d made no access in the workload", m));
      $display("FIGURE access_rate_m%0d_milli %0d", m, (longint'(count[23:0]) * 1000) / (cyc - clear_edge));
    end

    wait_ingest_idle();
    wait_lands(6);
    redetect_loop_stop();
    wait_iteration_end();

    // the last streamed sector read back from pair 1
    command(OP_RELEASE, 0, 1'b0, "workload release");
    hold_and_redetect(1, "workload hold of pair 1");
    wait_iteration_end();

    // no macro is accessed once the traffic has stopped, so a clear leaves every count at 0
    wait_cycles(20);
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    for (int m = 0; m < 14; m++) check_register(REG_ACCESS_COUNT + 8'(m), 32'h0, $sformatf("ACCESS_COUNT_%0d cleared with the block quiet", m));

    if (worst_align < 0 || worst_iteration < 0 || worst_first_sample < 0) fail("a throughput figure was never measured");
    $display("FIGURE align_cycles %0d", worst_align);
    $display("FIGURE iteration_cycles %0d", worst_iteration);
    $display("FIGURE first_sample_cycles %0d", worst_first_sample);
  endtask

  // TEST: COMMANDS
  task automatic test_commands();
    int s [6];
    int target;
    int gap;
    bit held_at_land;
    logic [31:0] value;
    logic [31:0] expected;
    gap = random_range(0, 25);
    load_case("pass", s[0]);
    for (int i = 1; i < 6; i++) s[i] = sector_like(s[0], $sformatf("sector%0d", i));
    program_config(s[0]);
    drv_junk = 1'b1;

    // refusals with nothing landed
    command(OP_HOLD, 0, 1'b1, "hold of an idle pair");
    command(OP_HOLD, 1, 1'b1, "hold of an idle pair");
    command(OP_REDETECT, 0, 1'b1, "redetect with nothing held");
    command(OP_RELEASE, 1, 1'b1, "release with nothing held");
    command(OP_ILLEGAL, 0, 1'b1, "op 3");

    // hold of a pair still filling
    queue_sector(s[0], -1, gap);
    wait_beat(s[0], 2000);
    command(OP_HOLD, 0, 1'b1, "hold of a filling pair");

    // redetect right after the hold completes, then a queued one, under random back-pressure
    wait_lands(1);
    hold_and_redetect(0, "hold and redetect");
    command(OP_HOLD, 0, 1'b1, "hold of a pair already held");
    det_ready_percent = random_range(50, 90);
    queue_sector(s[1], -1, gap);
    while (iter_beat < 500) @(posedge core_clk);
    command(OP_HOLD, 1, 1'b1, "hold with the other pair held");
    command(OP_REDETECT, 0, 1'b0, "queued redetect");
    command(OP_REDETECT, 0, 1'b1, "third redetect with one queued");
    command(OP_RELEASE, 0, 1'b1, "release during an iteration");
    command(OP_ILLEGAL, 1, 1'b1, "op 3 during an iteration");

    // redetect in the cycle after det_last
    while (iterations_done < 1) @(posedge core_clk);
    det_ready_percent = 100;
    forever begin
      @(posedge core_clk);
      if (det_valid === 1'b1 && det_ready === 1'b1 && det_last === 1'b1) break;
    end
    command_next_edge(OP_REDETECT, 0, 1'b0, "redetect in the cycle after det_last");
    wait_iteration_end();
    wait_lands(2);
    command(OP_RELEASE, 0, 1'b0, "release after the iterations");

    // hold at the edge of an ing_first: the hold goes first, so the sector goes to pair 1 again
    wait_cycles(8);
    target = cyc + 6;
    queue_sector(s[2], target, gap);
    command_at(OP_HOLD, 0, target, 1'b0, "hold at the edge of ing_first");
    command(OP_REDETECT, 0, 1'b0, "redetect of pair 0 while pair 1 fills");
    wait_lands(3);
    wait_iteration_end();

    // release at the edge of an ing_first: the release goes first, so the sector goes to pair 0
    wait_cycles(8);
    target = cyc + 6;
    queue_sector(s[3], target, 0);
    command_at(OP_RELEASE, 0, target, 1'b0, "release at the edge of ing_first");
    wait_lands(4);

    // pair 0 held while zero-gap sectors go to pair 1; at its landing pair 1 is already filling again
    hold_and_redetect(0, "hold of pair 0 before the zero-gap sectors");
    while (iter_beat < 300) @(posedge core_clk);
    queue_sector(s[4], -1, 0);
    queue_sector(s[5], -1, 0);
    forever begin
      @(posedge core_clk);
      if (land_valid === 1'b1) break;
    end
    held_at_land = iter_running;
    if (held_at_land) fail("testbench timing: the iteration on pair 0 still runs at the landing in pair 1");
    command_next_edge(OP_RELEASE, 0, 1'b0, "release right after the landing");
    command(OP_HOLD, 1, 1'b1, "hold of a pair that is filling again");
    wait_lands(6);
    det_ready_percent = random_range(60, 95);
    hold_and_redetect(1, "hold of pair 1 after its last sector");
    wait_iteration_end();
    det_ready_percent = 100;

    // status and the refusal count
    wait_cycles(20);
    expected = 32'd0;
    expected[10:9] = 2'd2;
    expected[14:13] = 2'd2;
    expected[15] = 1'b1;
    ring_read(REG_STATUS, value);
    if (value[17:8] !== expected[17:8]) fail($sformatf("STATUS pair fields %03h, expected %03h", value[17:8], expected[17:8]));
    check_register(REG_REFUSED_COUNT, 32'(refused_count), "refused commands");
  endtask

  // TEST: OFFSETS
  task automatic test_offsets();
    int stale0;
    int stale1;
    int neg64;
    int pos63;
    int pos5;
    int zero;
    load_case("neg64", neg64);
    load_case("pos63", pos63);
    load_case("pos5", pos5);
    load_case("zero", zero);
    stale0 = plain_sector("stale0", 0);
    stale1 = plain_sector("stale1", 0);

    // earlier sectors leave data in every word of both pairs
    queue_sector(stale0, -1, 0);
    queue_sector(stale1, -1, 0);
    wait_lands(2);

    // pos63 is committed while neg64 fills and follows it with no gap, so its coefficients load only once neg64
    // is aligned. The last beat at d = -64 completes one word and flushes another, which holds the first beat of
    // pos63 back one cycle in the B queue of ingest.
    program_config(neg64);
    queue_sector(neg64, -1, 0);
    wait_beat(neg64, 300);
    program_config(pos63);
    if (!(drv_active && drv_sector == neg64)) fail("testbench timing: pos63 was committed after neg64 ended");
    queue_sector(pos63, -1, 10);
    wait_lands(3);
    hold_and_redetect(0, "hold of neg64");
    wait_lands(4);
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release of neg64");
    hold_and_redetect(1, "hold of pos63");

    program_config(pos5);
    queue_sector(pos5, -1, 0);
    wait_lands(5);
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of pos63");
    hold_and_redetect(0, "hold of pos5");

    program_config(zero);
    queue_sector(zero, -1, 0);
    wait_lands(6);
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release of pos5");
    hold_and_redetect(1, "hold of zero");
    wait_iteration_end();
    test_late_last_beat();
  endtask

  // TEST: PHASE WRAP
  task automatic test_phase();
    int stale;
    int wrap;
    load_case("dr1", wrap);
    stale = plain_sector("stale", 0);
    queue_sector(stale, -1, 0);
    wait_lands(1);
    program_config(wrap);
    queue_sector(wrap, -1, 0);
    wait_lands(2);
    hold_and_redetect(1, "hold of dr1");
    wait_iteration_end();
    det_ready_percent = 70;
    command(OP_REDETECT, 1, 1'b0, "redetect of dr1 under back-pressure");
    wait_iteration_end();
    det_ready_percent = 100;
  endtask

  // TEST: ZONE CHANGE
  task automatic test_zone();
    int old_zone;
    int new_zone;
    logic [31:0] value;
    load_case("zone_old", old_zone);
    load_case("zone_new", new_zone);
    program_config(old_zone);
    queue_sector(old_zone, -1, 0);
    queue_sector(new_zone, -1, 0);

    // the next zone staged and committed while the old one is being ingested
    wait_beat(old_zone, 300);
    ring_expect(1, REG_OFFSET_STAGED, offset_word(sec_offset[new_zone]), RING_ACK, "offset staging before the commit");
    for (int m = 0; m < 4 * taps; m++) begin
      ring_expect(1, REG_COEFF_STAGED + 8'(m), coeff_word(new_zone, m), RING_ACK, "coefficient staging before the commit");
      staged_word[m] = coeff_word(new_zone, m);
    end
    ring_expect(1, REG_COMMAND, COMMAND_COMMIT, RING_ACK, "commit in mid-sector");
    committed_offset = sec_offset[new_zone];
    for (int m = 0; m < 4 * taps; m++) committed_word[m] = staged_word[m];

    // until the old sector is aligned the load is pending: staging and commit retry, the offset is free
    ring_expect(1, REG_COEFF_STAGED, coeff_word(new_zone, 0), RING_RETRY, "coefficient staging while the load is pending");
    ring_expect(1, REG_COMMAND, COMMAND_COMMIT, RING_RETRY, "commit while the load is pending");
    ring_expect(1, REG_OFFSET_STAGED, offset_word(sec_offset[old_zone]), RING_ACK, "offset staging after the commit");
    staged_offset = sec_offset[old_zone];
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail("STATUS.coeff_load_pending is 0 after a commit in mid-sector");
    check_register(REG_OFFSET_COMMITTED, offset_word(sec_offset[new_zone]), "committed offset");
    check_register(REG_OFFSET_STAGED, offset_word(sec_offset[old_zone]), "staged offset");
    if (!(drv_active && drv_sector == old_zone)) fail("testbench timing: the zone change outlasted the old sector");

    // the load follows the old sector's alignment
    wait_lands(1);
    for (int poll = 0; poll < 50; poll++) begin
      ring_read(REG_STATUS, value);
      if (value[0] === 1'b0) break;
    end
    if (value[0] !== 1'b0) fail("coefficient load still pending long after the old sector landed");
    ring_expect(1, REG_COEFF_STAGED, coeff_word(new_zone, 0), RING_ACK, "coefficient staging after the load");

    hold_and_redetect(0, "hold of the old zone's sector");
    wait_lands(2);
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release of the old zone's sector");
    hold_and_redetect(1, "hold of the new zone's sector");
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of the new zone's sector");
    commit_order();
    test_lag();
  endtask

  // COMMIT ORDER
  // Called with every pair free and ingest idle. The set staged when the commit was sent is loaded, and writes
  // sent right after the commit's response only stage the next set, so the first sector must use the first set.
  task automatic commit_order();
    int set_one;
    int set_two;
    int pair;
    set_one = plain_sector("set_one", -23);
    random_coeff(set_one);
    make_expect(set_one);
    set_two = sector_like(set_one, "set_two");
    sec_offset[set_two] = 41;
    for (int i = 0; i < 16 * taps; i += 3) sec_coeff[set_two][i] = 8'(random_range(-40, 40));
    make_expect(set_two);
    program_config(set_one);
    for (int m = 0; m < 4 * taps; m++) begin
      if (coeff_word(set_two, m) != staged_word[m]) begin
        ring_write(REG_COEFF_STAGED + 8'(m), coeff_word(set_two, m));
        staged_word[m] = coeff_word(set_two, m);
      end
    end
    ring_write(REG_OFFSET_STAGED, offset_word(sec_offset[set_two]));
    staged_offset = sec_offset[set_two];
    check_register(REG_OFFSET_COMMITTED, offset_word(sec_offset[set_one]), "offset committed before the later staging");
    queue_sector(set_one, -1, 0);
    wait_lands(land_count + 1);
    pair = alloc_pair;
    hold_and_redetect(pair, "hold of the sector of the first set");
    wait_iteration_end();
    command(OP_RELEASE, pair, 1'b0, "release of the first set's sector");
    program_config(set_two);
    queue_sector(set_two, -1, 0);
    wait_lands(land_count + 1);
    hold_and_redetect(alloc_pair, "hold of the sector of the second set");
    wait_iteration_end();
  endtask

  // TEST: RING
  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic expect_event(input int kind, input int code, input string what);
    int got_kind;
    int got_code;
    logic [31:0] data;
    ring_next_event(got_kind, got_code, data, 200);
    if (got_kind != kind || (kind != EVENT_TAKEN && got_code != code)) begin
      fail($sformatf("%s: ring event %0d code %0d, expected event %0d code %0d", what, got_kind, got_code, kind, code));
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] word;

    // reset values
    check_register(REG_CONTROL, 32'h1, "CONTROL after reset");
    check_register(REG_COMMAND, 32'h0, "COMMAND reads 0");
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_register(REG_OFFSET_STAGED, 32'h0, "OFFSET_STAGED after reset");
    check_register(REG_OFFSET_COMMITTED, 32'h0, "OFFSET_COMMITTED after reset");
    check_register(REG_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    check_register(REG_BIST_INJECT, 32'h0, "BIST_INJECT after reset");
    check_register(REG_REFUSED_COUNT, 32'h0, "REFUSED_COUNT after reset");
    for (int path = 0; path < 3; path++) begin
      check_register(REG_PARITY_COUNT + 8'(path), 32'h0, "PARITY_COUNT after reset");
      check_register(REG_PARITY_ADDR + 8'(path), 32'h0, "PARITY_ADDR after reset");
    end
    for (int m = 0; m < 4 * taps; m++) check_register(REG_COEFF_STAGED + 8'(m), staged_word[m], "COEFF_STAGED after reset");

    // writes and read-back
    ring_write(REG_OFFSET_STAGED, 32'hffff_ffc0);
    check_register(REG_OFFSET_STAGED, 32'hffff_ffc0, "offset -64");
    ring_write(REG_OFFSET_STAGED, 32'h0000_0040);
    check_register(REG_OFFSET_STAGED, 32'hffff_ffc0, "offset field [6:0] = 7'h40");
    ring_write(REG_OFFSET_STAGED, 32'h0000_003f);
    check_register(REG_OFFSET_STAGED, 32'h0000_003f, "offset +63");
    ring_write(REG_CONTROL, 32'h3);
    check_register(REG_CONTROL, 32'h3, "CONTROL read-back");
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_BIST_INJECT, 32'h0000_2a53);
    check_register(REG_BIST_INJECT, 32'h0000_2a53, "BIST_INJECT read-back");
    ring_write(REG_BIST_INJECT, 32'h0);
    word = 32'h9c5a_3e71;
    ring_write(REG_COEFF_STAGED + 8'd5, word);
    check_register(REG_COEFF_STAGED + 8'd5, word, "COEFF_STAGED read-back");
    ring_write(REG_COEFF_STAGED + 8'd5, staged_word[5]);

    // unknown registers and writes to read-only ones
    ring_expect(0, 8'h10, 32'd0, RING_ILLEGAL, "read of register 10");
    ring_expect(0, 8'h2e, 32'd0, RING_ILLEGAL, "read of register 2e");
    ring_expect(0, REG_COEFF_STAGED + 8'(4 * taps), 32'd0, RING_ILLEGAL, "read past the last coefficient word");
    ring_expect(0, 8'hff, 32'd0, RING_ILLEGAL, "read of register ff");
    ring_expect(1, REG_ID, 32'h1, RING_ILLEGAL, "write to ID");
    ring_expect(1, REG_STATUS, 32'h1, RING_ILLEGAL, "write to STATUS");
    ring_expect(1, REG_OFFSET_COMMITTED, 32'h1, RING_ILLEGAL, "write to OFFSET_COMMITTED");
    ring_expect(1, REG_ACCESS_COUNT, 32'h1, RING_ILLEGAL, "write to ACCESS_COUNT_0");
    ring_expect(1, REG_PARITY_COUNT, 32'h1, RING_ILLEGAL, "write to PARITY_COUNT_0");
    check_register(REG_ID, {24'h525342, 8'(taps)}, "ID after the refused write");

    // foreign traffic, requests for other nodes and responses of any node, with gaps
    for (int i = 0; i < 200; i++) ring_send(random_range(0, 3) != 0, foreign_frame(), 0);
    wait_ring(220);

    // a response waits behind back-to-back frames and takes the first free slot
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    ring_send(1'b1, request_frame(0, REG_CONTROL, 32'd0), 0);
    for (int i = 0; i < 40; i++) ring_send(1'b1, foreign_frame(), 0);
    wait_ring(60);
    expect_event(EVENT_TAKEN, 0, "request ahead of the flood");
    expect_event(EVENT_RESPONSE, RING_ACK, "response after the flood");
    if (ring_last_response_edge != ring_last_forward_edge + 1) begin
      fail($sformatf("response left at ring edge %0d, the first free slot was %0d", ring_last_response_edge, ring_last_forward_edge + 1));
    end

    // a second request while the first waits in the flood, then one in the very next cycle
    ring_send(1'b1, request_frame(0, REG_ID, 32'd0), 0);
    for (int i = 0; i < 10; i++) ring_send(1'b1, foreign_frame(), 0);
    ring_send(1'b1, request_frame(1, REG_OFFSET_STAGED, 32'h5), 0);
    for (int i = 0; i < 30; i++) ring_send(1'b1, foreign_frame(), 0);
    wait_ring(60);
    expect_event(EVENT_TAKEN, 0, "first request");
    expect_event(EVENT_NACK, RING_RETRY, "second request while the first is pending");
    expect_event(EVENT_RESPONSE, RING_ACK, "first request's response");

    ring_send(1'b1, request_frame(0, REG_ID, 32'd0), 0);
    ring_send(1'b1, request_frame(0, REG_CONTROL, 32'd0), 0);
    ring_send(1'b1, request_frame(0, REG_STATUS, 32'd0), 0);
    wait_ring(60);
    expect_event(EVENT_TAKEN, 0, "request A");
    expect_event(EVENT_NACK, RING_RETRY, "request B in the next cycle");
    expect_event(EVENT_NACK, RING_RETRY, "request C in the cycle after");
    expect_event(EVENT_RESPONSE, RING_ACK, "response to A");
    check_register(REG_OFFSET_STAGED, 32'h0000_003f, "the retried write did not happen");

    // back-to-back requests: one is taken, the rest retry, and its response waits for a free slot
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    for (int i = 0; i < 20; i++) ring_send(1'b1, request_frame(0, REG_ID, 32'd0), 0);
    wait_ring(80);
    value = 0;
    while (ring_event_kind.size() > 0) begin
      if (ring_event_kind[0] == EVENT_RESPONSE) value++;
      void'(ring_event_kind.pop_front());
      void'(ring_event_code.pop_front());
      void'(ring_event_data.pop_front());
    end
    if (value != 1) fail($sformatf("20 back-to-back requests gave %0d responses, expected 1 (the others retry)", value));
    wait_ring(20);
  endtask

  // TEST: CORE RESET
  localparam int RESET_BURST = 6;

  int  core_release_edge = 0;
  bit  reset_probe_done = 1'b0;

  task automatic test_reset_core();
    int s0;
    int s1;
    int dropped;
    int s3;
    int assert_edge;
    int lands_before;
    int outcome;
    int kind;
    int code;
    int burst_frames;
    int burst_taken;
    int burst_served;
    int taken_total;
    logic [31:0] data;
    logic [31:0] value;

    ring_write(REG_OFFSET_STAGED, offset_word(5));
    ring_write(REG_COMMAND, COMMAND_COMMIT);
    staged_offset = 5;
    committed_offset = 5;
    s0 = plain_sector("before_reset0", 5);
    s1 = plain_sector("before_reset1", 5);
    dropped = plain_sector("dropped", 0);
    s3 = plain_sector("after_reset", 0);
    drv_junk = 1'b1;

    queue_sector(s0, -1, 0);
    wait_lands(1);
    hold_and_redetect(0, "hold before the core reset");
    queue_sector(s1, -1, 0);
    wait_beat(s1, 3000);
    while (iter_beat < 2000) @(posedge core_clk);
    command(OP_REDETECT, 0, 1'b0, "redetect queued before the core reset");

    // a ring request in flight as the reset starts
    reset_probe_done = 1'b0;
    fork
      begin
        int result;
        logic [31:0] data;
        ring_try(0, REG_ID, 32'd0, result, data);
        if (result == RING_ACK && data[31:8] != 24'h525342) fail("ID read across the core reset returned wrong data");
        if (result != RING_ACK && result != RING_CORE_RESET && result != RING_RETRY) fail($sformatf("ring read across the core reset ended with %0d", result));
        reset_probe_done = 1'b1;
      end
    join_none
    wait_ring(2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    assert_edge = cyc;
    lands_before = land_count;
    $display("core reset asserted from edge %0d", assert_edge);

    // in the middle of the reset the ring node answers core-in-reset
    wait_cycles(80);
    while (!reset_probe_done) @(posedge ring_clk);
    wait_ring(3);
    ring_try(0, REG_CONTROL, 32'd0, outcome, value);
    if (outcome != RING_CORE_RESET) fail($sformatf("ring read during the core reset ended with %0d, expected nack core-in-reset", outcome));
    ring_try(1, REG_OFFSET_STAGED, 32'h11, outcome, value);
    if (outcome != RING_CORE_RESET) fail($sformatf("ring write during the core reset ended with %0d, expected nack core-in-reset", outcome));
    drv_abort = 1'b1;

    // release; a first beat two edges later is dropped and one three edges later starts a sector
    while (cyc < assert_edge + 200) @(posedge core_clk);
    fork
      begin
        int hold_accepted;
        @(posedge core_clk);
        command_drive(OP_HOLD, 0);
        command_wait_accept(hold_accepted);
        command_idle();
        if (hold_accepted > core_release_edge + 12) fail($sformatf("hold waiting through the reset was accepted only at edge %0d", hold_accepted));
      end
    join_none
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = cyc;
    $display("core reset released, first high sample at edge %0d", core_release_edge);
    queue_beats(dropped, core_release_edge + 2, 1);
    queue_sector(s3, core_release_edge + 3, 0);

    // A write in every ring cycle from the release on. The node takes one as soon as it sees the core out of
    // reset, and that one is either served or answered core-in-reset; only a served write may change the register.
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    @(posedge ring_clk);
    for (int i = 0; i < RESET_BURST; i++) ring_send(1'b1, request_frame(1, REG_OFFSET_STAGED, offset_word(21)), 0);
    burst_frames = 0;
    burst_taken = 0;
    burst_served = 0;
    taken_total = 0;
    while (burst_frames < RESET_BURST || burst_taken > 0) begin
      ring_next_event(kind, code, data, 400);
      case (kind)
        EVENT_TAKEN: begin
          burst_frames++;
          burst_taken++;
          taken_total++;
        end
        EVENT_NACK: begin
          burst_frames++;
          if (code == RING_RETRY && taken_total == 0) fail("write after the core reset answered retry with nothing taken");
          if (code == RING_CORE_RESET && taken_total > 0) fail("write after the core reset answered core-in-reset in place after one was taken");
        end
        EVENT_RESPONSE: begin
          burst_taken--;
          if (code == RING_ACK) burst_served++;
          else if (code != RING_CORE_RESET) fail($sformatf("write after the core reset ended with %0d", code));
          $display("write taken after the core reset answered %s", code == RING_ACK ? "ack" : "core-in-reset");
        end
        default: begin
          fail("write burst after the core reset lost a frame");
          burst_frames = RESET_BURST;
          burst_taken = 0;
        end
      endcase
    end
    if (taken_total == 0) fail("testbench timing: no write of the burst after the core reset was taken");
    staged_offset = burst_served > 0 ? 21 : 0;

    ring_read(REG_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %08h after the core reset", value));
    check_register(REG_OFFSET_STAGED, offset_word(staged_offset), "OFFSET_STAGED after the core reset");
    check_register(REG_OFFSET_COMMITTED, 32'h0, "OFFSET_COMMITTED after the core reset");
    committed_offset = 0;

    wait_lands(lands_before + 1);
    hold_and_redetect(0, "hold after the core reset");
    wait_iteration_end();
  endtask

  // TEST: RING RESET
  task automatic test_reset_ring();
    int s0;
    int s1;
    int s2;
    int kind;
    int code;
    int release_edge;
    logic [31:0] data;
    logic [31:0] value;

    s0 = plain_sector("sector0", 0);
    s1 = plain_sector("sector1", 0);
    s2 = plain_sector("sector2", 0);
    ring_write(REG_OFFSET_STAGED, offset_word(7));
    staged_offset = 7;
    queue_sector(s0, -1, 0);
    wait_lands(1);
    hold_and_redetect(0, "hold before the ring reset");
    redetect_loop_on = 1'b1;
    fork
      redetect_loop();
    join_none
    queue_sector(s1, -1, 0);
    queue_sector(s2, -1, 0);
    wait_beat(s1, 2000);

    // reset the ring node while a request is pending in the core
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    ring_send(1'b1, request_frame(0, REG_ID, 32'd0), 0);
    ring_next_event(kind, code, data, 20);
    if (kind != EVENT_TAKEN) fail("request before the ring reset was not taken");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int i = 0; i < 6; i++) ring_send(1'b1, i % 2 == 0 ? foreign_frame() : request_frame(0, REG_ID, 32'd0), 0);
    wait_ring(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_edge = rcyc;
    $display("ring reset released, first high sample at ring edge %0d", release_edge);

    // a request in the first ring cycle out of reset; the node may ask for a retry while it waits for ack low
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    ring_send(1'b1, request_frame(0, REG_CONTROL, 32'd0), release_edge + 3);
    ring_next_event(kind, code, data, 20);
    if (kind == EVENT_TAKEN) begin
      ring_next_event(kind, code, data, 400);
      if (kind != EVENT_RESPONSE || code != RING_ACK || data !== 32'h1) fail($sformatf("first request after the ring reset: event %0d code %0d data %08h", kind, code, data));
    end else if (!(kind == EVENT_NACK && code == RING_RETRY)) begin
      fail($sformatf("first request after the ring reset: event %0d code %0d", kind, code));
    end
    check_register(REG_CONTROL, 32'h1, "CONTROL after the ring reset");
    check_register(REG_OFFSET_STAGED, offset_word(7), "OFFSET_STAGED survives the ring reset");

    wait_ingest_idle();
    wait_lands(3);
    redetect_loop_stop();
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release after the ring reset");
    hold_and_redetect(1, "hold of pair 1 after the ring reset");
    wait_iteration_end();
    ring_reset_window();
    for (int lead = 1; lead <= 3; lead++) ring_reset_response(lead);
    check_register(REG_CONTROL, 32'h1, "CONTROL after the ring resets at a response");
  endtask

  // TEST: BIST
  // op and pair give a command that is presented as soon as cmd_ready falls and must wait for the end of the run
  task automatic bist_start_accepted(input string what, input int op, input int pair);
    logic [31:0] value;
    int ack_edge;
    bist_watch_low = 1'b0;
    bist_watch = 1'b1;
    fork
      begin
        while (!bist_watch_low && bist_watch) @(posedge core_clk);
        if (bist_watch_low) command(op, pair, 1'b1, {what, ": command presented as BIST starts"});
      end
    join_none
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    ack_edge = cyc;
    ring_read(REG_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("%s: STATUS %08h does not show BIST running", what, value));
    model_bist_started(ack_edge);
  endtask

  task automatic bist_finish(input logic [13:0] expected_fail, input string what);
    logic [31:0] value;
    while (model_bist) @(posedge core_clk);
    ring_read(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[2] !== 1'b1) fail($sformatf("%s: STATUS %08h after the BIST", what, value));
    if (value[4] !== (expected_fail == 14'd0)) fail($sformatf("%s: bist_pass is %0b", what, value[4]));
    check_register(REG_BIST_FAIL, {18'd0, expected_fail}, what);
  endtask

  task automatic test_bist();
    int s0;
    int s1;
    int junk;
    logic [31:0] value;
    logic [13:0] mask;
    s0 = plain_sector("before_bist", 0);
    s1 = plain_sector("after_bist", 0);
    junk = plain_sector("during_bist", 0);

    // refused during an iteration
    queue_sector(s0, -1, 0);
    wait_lands(1);
    hold_and_redetect(0, "hold before the BIST start");
    while (iter_beat < 1000) @(posedge core_clk);
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    ring_read(REG_STATUS, value);
    if (value[3] !== 1'b1 || value[1] !== 1'b0) fail($sformatf("BIST start during an iteration: STATUS %08h, expected refused and not running", value));
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release before the BIST");

    // accepted with pair 0 landed and nothing held; commands wait, ingest is ignored
    bist_start_accepted("BIST after the release", OP_HOLD, 0);
    queue_beats(junk, -1, 100);
    queue_sector(s1, -2, 0);
    bist_finish(14'd0, "BIST pass");
    wait_lands(2);
    hold_and_redetect(0, "hold of the sector after the BIST");
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release after the BIST");

    // every comparator flags an injected fault, and only there
    mask = 14'h2a53;
    for (int round = 0; round < 2; round++) begin
      ring_write(REG_BIST_INJECT, {18'd0, mask});
      bist_start_accepted("BIST with injection", round == 0 ? OP_ILLEGAL : OP_RELEASE, round);
      bist_finish(mask, "BIST with injection");
      mask = ~mask;
    end
    ring_write(REG_BIST_INJECT, 32'd0);
    test_bist_fault();
  endtask

  // TEST: STUCK MACRO CELLS
  // One cell of the SRAM model reads a fixed value, and BIST_FAIL must name exactly that macro. The hook sits in
  // the testbench's macro model, so the same run works on the RTL and on the netlists.
  task automatic test_bist_fault();
    int faults [2][4] = '{'{5, 1234, 20, 1}, '{13, 200, 63, 0}};   // macro, address, bit, stuck value
    for (int fault = 0; fault < 2; fault++) begin
      rsb_sram_fault::macro = faults[fault][0];
      rsb_sram_fault::address = faults[fault][1];
      rsb_sram_fault::bit_index = faults[fault][2];
      rsb_sram_fault::stuck = faults[fault][3] != 0;
      bist_start_accepted("BIST with a stuck cell", OP_HOLD, 1);
      bist_finish(14'd1 << faults[fault][0], $sformatf("BIST with a stuck cell in macro %0d", faults[fault][0]));
    end
    rsb_sram_fault::macro = -1;
  endtask

  // TEST: PARITY
  task automatic test_parity();
    int s0;
    int s1;
    int s2;
    int s3;
    int lands;
    int saturating_iterations;
    int target_iterations;
    logic [31:0] value;
    s0 = plain_sector("injected", 0);
    s1 = plain_sector("clean", 0);
    s2 = plain_sector("disabled", 0);
    s3 = plain_sector("enabled", 0);

    // A words written with parity bit 36 inverted
    ring_write(REG_CONTROL, 32'h3);
    queue_sector(s0, -1, 0);
    wait_lands(1);
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    for (int path = 0; path < 3; path++) begin
      check_register(REG_PARITY_COUNT + 8'(path), 32'h0, "PARITY_COUNT after clear");
      check_register(REG_PARITY_ADDR + 8'(path), 32'h0, "PARITY_ADDR after clear");
    end
    hold_and_redetect(0, "hold of the injected sector");
    wait_iteration_end();
    ring_read(REG_PARITY_COUNT, value);
    if (value < BEATS * 4 / 6 || value > 2 * BEATS * 4 / 6) fail($sformatf("PARITY_COUNT_0 is %0d after one iteration over 6144 bad A words", value));
    check_register(REG_PARITY_COUNT + 8'd1, 32'h0, "PARITY_COUNT_1 with clean B words");
    check_register(REG_PARITY_COUNT + 8'd2, 32'h0, "PARITY_COUNT_2 with clean B words");
    check_register(REG_PARITY_ADDR, 32'h8000_0000, "PARITY_ADDR_0: pair 0, word 0");
    ring_read(REG_PARITY_ADDR + 8'd1, value);
    if (value[31] !== 1'b0) fail("PARITY_ADDR_1 valid with clean B words");

    // Back-to-back iterations take PARITY_COUNT_0 past 16'hFFFF. A count that wrapped would read below it, and
    // the first error address must stay.
    ring_read(REG_PARITY_COUNT, value);
    if (value > 0) begin
      saturating_iterations = (65536 + int'(value) - 1) / int'(value) - 1;
      target_iterations = iterations_done + saturating_iterations;
      command(OP_REDETECT, 0, 1'b0, "redetect of the injected sector");
      redetect_loop_on = 1'b1;
      fork
        redetect_loop();
      join_none
      while (iterations_done < target_iterations - 1) @(posedge core_clk);
      redetect_loop_stop();
      wait_iteration_end();
      if (iterations_done != target_iterations) fail($sformatf("testbench: %0d iterations instead of %0d", iterations_done, target_iterations));
      check_register(REG_PARITY_COUNT, 32'h0000_ffff, "PARITY_COUNT_0 saturated");
      check_register(REG_PARITY_ADDR, 32'h8000_0000, "PARITY_ADDR_0 after saturation");
    end

    // a clean sector reads without errors
    queue_sector(s1, -1, 0);
    wait_lands(2);
    command(OP_RELEASE, 0, 1'b0, "release of the injected sector");
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    hold_and_redetect(1, "hold of the clean sector");
    wait_iteration_end();
    for (int path = 0; path < 3; path++) begin
      check_register(REG_PARITY_COUNT + 8'(path), 32'h0, "PARITY_COUNT with clean words");
      check_register(REG_PARITY_ADDR + 8'(path), 32'h0, "PARITY_ADDR with clean words");
    end

    // ingest_enable low drops a whole sector
    ring_write(REG_CONTROL, 32'h0);
    model_ingest_enable = 1'b0;
    lands = land_count;
    queue_sector(s2, -1, 0);
    wait_ingest_idle();
    wait_cycles(200);
    ring_write(REG_CONTROL, 32'h1);
    model_ingest_enable = 1'b1;
    queue_sector(s3, -1, 0);
    wait_lands(lands + 1);
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of the clean sector");
    hold_and_redetect(0, "hold of the sector after ingest was enabled again");
    wait_iteration_end();
  endtask

  // TEST: ABANDONED SECTORS
  task automatic check_pair_status(input logic [9:0] expected, input string what);
    logic [31:0] value;
    ring_read(REG_STATUS, value);
    if (value[17:8] !== expected) fail($sformatf("%s: STATUS pair fields %03h, expected %03h", what, value[17:8], expected));
  endtask

  task automatic test_abandon();
    int a [4];
    int held_first;
    int older;
    int cut;
    int taker;
    int first_edge;
    for (int i = 0; i < 4; i++) a[i] = plain_sector($sformatf("a%0d", i), 0);
    held_first = plain_sector("held_before", 0);
    older = plain_sector("older", 0);
    cut = plain_sector("cut", 0);
    taker = plain_sector("taker", 0);
    drv_junk = 1'b1;

    // a sector abandoned in a landed pair never lands, and the pair stays idle until a later sector lands there
    queue_sector(a[0], -1, 0);
    queue_sector(a[1], -1, 0);
    wait_lands(2);
    queue_beats(a[2], -1, 3000);
    queue_sector(a[3], -1, 0);
    wait_beat(a[3], 200);
    if (alloc_sector != a[3] || alloc_pair != 1) fail("testbench: a3 was not allocated to pair 1");
    check_pair_status(10'h030, "pair 0 after its sector was abandoned, pair 1 filling");
    command(OP_HOLD, 0, 1'b1, "hold of a pair whose latest sector was abandoned");
    command(OP_HOLD, 1, 1'b1, "hold of a filling pair");
    wait_lands(3);
    command(OP_HOLD, 0, 1'b1, "hold of the abandoned pair after the next landing");
    hold_and_redetect(1, "hold of the sector after the abandoned one");
    command(OP_HOLD, 1, 1'b1, "hold of a pair already held");
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of pair 1");

    // Pair 0 is held while the older sector aligns in pair 1 and the cut sector starts there. Pair 0 is released
    // and the taker sector abandons the cut one, so it goes to pair 0. The older sector lands afterwards, but its
    // record is partly overwritten, so pair 1 must stay idle.
    queue_sector(held_first, -1, 0);
    wait_lands(4);
    hold_and_redetect(0, "hold of pair 0 before the older sector");
    wait_iteration_end();
    queue_sector(older, -1, 0);
    queue_beats(cut, -1, 6);
    while (alloc_sector != cut) @(posedge core_clk);
    first_edge = alloc_edge;
    if (alloc_pair != 1) fail("testbench: the cut sector was not allocated to pair 1");
    queue_sector(taker, first_edge + 6, 0);
    command_at(OP_RELEASE, 0, first_edge + 2, 1'b0, "release while the cut sector fills pair 1");
    wait_lands(5);
    if (land_edge <= first_edge + 6) fail($sformatf("testbench timing: the older sector landed at edge %0d, before the taker started at %0d", land_edge, first_edge + 6));
    command_next_edge(OP_HOLD, 1, 1'b1, "hold of pair 1 right after the older sector landed");
    check_pair_status(10'h003, "pair 1 idle after the older sector landed, pair 0 filling the taker");
    command(OP_HOLD, 1, 1'b1, "hold of pair 1 with its latest sector abandoned");
    wait_lands(6);
    hold_and_redetect(0, "hold of the taker in pair 0");
    command(OP_HOLD, 1, 1'b1, "hold of the idle pair 1 with pair 0 held");
    wait_iteration_end();
    test_cut_short();
  endtask

  // CORE RESET BETWEEN CASES
  // A core reset alone with ingest, commands and the detector idle. The model returns to its reset state on its own.
  task automatic core_reset_pulse();
    wait_ingest_idle();
    wait_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(20);
  endtask

  // STATUS pair fields [15:8] as the model has them
  function automatic logic [7:0] model_pair_status();
    logic [7:0] value;
    for (int p = 0; p < 2; p++) begin
      value[4 * p] = pair_filling[p];
      value[4 * p + 1 +: 2] = pair_aligning[p] > 0 ? 2'd1 : pair_has_data[p] ? 2'd2 : 2'd0;
      value[4 * p + 3] = pair_held[p];
    end
    return value;
  endfunction

  task automatic check_model_status(input string what);
    logic [31:0] value;
    logic [7:0] expected;
    expected = model_pair_status();
    ring_read(REG_STATUS, value);
    if (model_pair_status() !== expected) begin
      $display("core cycle %0d: %s: the pair states changed during the STATUS read, not compared", cyc, what);
    end else if (value[15:8] !== expected) begin
      fail($sformatf("%s: STATUS pair fields %02h, expected %02h", what, value[15:8], expected));
    end
  endtask

  // The hold is presented in every cycle until one is accepted without error. The model judges each answer: a
  // hold accepted before the edge of the landing is refused (at the edge before, the outcome is free), and one
  // accepted at that edge or later sees the pair landed. Returns the accepting edge.
  task automatic hold_until_accepted(input int pair, input int limit, input string what, output int accepted_edge);
    int accepted [$];
    int start;
    bit done;
    start = cyc;
    done = 1'b0;
    accepted_edge = -1;
    command_drive(OP_HOLD, pair);
    while (!done) begin
      @(posedge core_clk);
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) accepted.push_back(cyc);
      foreach (accepted[i]) begin
        if (rsp_error_at.exists(accepted[i]) && rsp_error_at[accepted[i]] == 1'b0 && accepted_edge < 0) accepted_edge = accepted[i];
      end
      if (accepted_edge >= 0) done = 1'b1;
      if (cyc - start > limit) begin
        fail($sformatf("%s: no hold of pair %0d accepted within %0d cycles", what, pair, limit));
        done = 1'b1;
      end
    end
    command_idle();
    wait_cycles(4);
  endtask

  // TEST: SECTORS CUT SHORT CLOSE TOGETHER (part of test=abandon)
  // After a core reset: one complete sector (pair 0), and right after its land_valid the pattern, F a one-beat
  // sector, T a two-beat sector and _ an idle cycle, all at one beat a cycle. Ten idle cycles later a complete
  // sector. Every abandoned sector never lands (the model allows land_valid only for a sector whose last beat was
  // taken, with its pair, within 64 cycles), and the complete sector's record is the formula's.
  task automatic cut_pattern(input string pattern, input int lead, input int junk);
    int checked;
    int idle;
    int count;
    bit started;
    int pair;
    core_reset_pulse();
    checked = plain_sector({"after_", pattern}, 0);
    queue_sector(lead, -1, 0);
    wait_lands(land_count + 1);
    idle = 0;
    started = 1'b0;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "_") begin
        idle++;
      end else begin
        count = pattern[i] == "T" ? 2 : 1;
        if (!started) queue_beats(junk, -1, count);
        else queue_after(junk, idle, 0, count);
        started = 1'b1;
        idle = 0;
      end
    end
    queue_after(checked, 10, 0, BEATS);
    while (!(alloc_sector == checked && alloc_edge >= 0 && in_sector)) @(posedge core_clk);
    pair = alloc_pair;
    wait_ingest_idle();
    wait_lands(land_count + 1);
    if (pair_sector[pair] != checked) begin
      fail($sformatf("pattern %s: the complete sector after it did not land in pair %0d", pattern, pair));
    end else begin
      hold_and_redetect(pair, {"hold of the complete sector after pattern ", pattern});
      wait_iteration_end();
      command(OP_RELEASE, pair, 1'b0, {"release after pattern ", pattern});
    end
  endtask

  // After a core reset two complete sectors (pairs 0 and 1), 65 idle cycles, then sectors of
  // 2 beats (pair 0), 2 idle cycles, 3 beats (pair 1), 1 idle cycle and 29 beats (pair 0). The 29-beat sector is
  // not complete, so it must not land, and STATUS shows pair 0 filling and aligning, pair 1 idle. Its other beats
  // follow much later; then it lands within 64 cycles of its last beat with the formula's record.
  task automatic cut_case_b(input int lead, input int junk);
    int long_sector;
    int lands;
    core_reset_pulse();
    long_sector = plain_sector("case_b_29", 0);
    queue_sector(lead, -1, 0);
    queue_sector(lead, -1, 0);
    queue_after(junk, 65, 0, 2);
    queue_after(junk, 2, 0, 3);
    queue_after(long_sector, 1, 0, 29);
    wait_ingest_idle();
    lands = land_count;
    if (alloc_sector != long_sector || alloc_pair != 0) fail("testbench: the 29-beat sector was not allocated to pair 0");
    $display("case B: the 29-beat sector starts at edge %0d", alloc_edge);
    wait_cycles(8000);
    if (land_count != lands) fail("case B: a landing counted while the 29-beat sector is unfinished");
    check_model_status("case B, 8,000 cycles after beat 29 of an unfinished sector in pair 0");
    queue_job(long_sector, -1, 29, BEATS, 0, 0);
    wait_ingest_idle();
    wait_lands(lands + 1);
    if (pair_sector[0] != long_sector) begin
      fail("case B: the 29-beat sector, completed later, did not land in pair 0");
    end else begin
      hold_and_redetect(0, "hold of the 29-beat sector completed later");
      wait_iteration_end();
      command(OP_RELEASE, 0, 1'b0, "release of the 29-beat sector completed later");
    end
  endtask

  task automatic test_cut_short();
    int lead;
    int junk;
    lead = plain_sector("lead", 0);
    junk = plain_sector("short", 0);
    drv_junk = 1'b0;                        // an idle cycle is idle, or it would continue the sector before it
    cut_pattern("FFF", lead, junk);
    cut_case_b(lead, junk);
    cut_pattern("F_FF", lead, junk);
    cut_pattern("TFF", lead, junk);
    cut_pattern("FF_FF", lead, junk);
    cut_pattern("FF__FF", lead, junk);
    cut_pattern("FFFF", lead, junk);
  endtask

  // TEST: NO LAND BEFORE THE LAST BEAT (part of test=offsets)
  // After a core reset, OFFSET_STAGED = 63 and a commit. A sector of 9,212 beats (pair 0), 300 idle cycles and a
  // new sector: the cut one never lands, pair 0 is idle and a hold of it is refused. Then paused sectors at
  // d = +63, +4, +20, +40 and -37.
  localparam int PAUSE_OFFSETS = 5;

  task automatic test_late_last_beat();
    int cut;
    int after;
    int offsets [PAUSE_OFFSETS] = '{63, 4, 20, 40, -37};
    core_reset_pulse();
    cut = plain_sector("cut_9212", 63);
    after = plain_sector("after_cut_9212", 63);
    program_config(cut);

    queue_beats(cut, -1, BEATS - 4);
    queue_after(after, 300, 0, BEATS);
    while (alloc_sector != after) @(posedge core_clk);
    if (alloc_pair != 1) fail("testbench: the sector after the cut one was not allocated to pair 1");
    command(OP_HOLD, 0, 1'b1, "hold of pair 0 after its 9,212-beat sector was abandoned");
    check_model_status("pair 0 after its 9,212-beat sector was abandoned");
    wait_ingest_idle();
    wait_lands(land_count + 1);
    command(OP_HOLD, 0, 1'b1, "hold of pair 0 after the next sector landed in pair 1");
    hold_and_redetect(1, "hold of the sector after the cut one");
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of the sector after the cut one");

    for (int i = 0; i < PAUSE_OFFSETS; i++) paused_sectors(offsets[i]);
  endtask

  // Two sectors at offset d, the first in pair 0 and the second in pair 1, each with 300 idle cycles after the last
  // beat whose B samples reach the record, (36,863 - d) / 4 rounded down, and beat 9,214 for d below 4. There must
  // be no land_valid before the edge that takes beat 9,215 (the model allows none). In pair 0 a hold is presented
  // in every cycle from the pause on, which must be refused up to the edge of land_valid and accepted from it on,
  // and gives the land's delay after the last beat. In pair 1 a hold is aimed at the edge at which that delay puts
  // land_valid, and must be accepted.
  task automatic paused_sectors(input int offset);
    int paused [2];
    int pause_beat;
    int pause_edge;
    int last_edge;
    int accepted;
    int delay;
    pause_beat = offset >= 4 ? (POSITIONS - 1 - offset) / 4 : BEATS - 2;
    for (int i = 0; i < 2; i++) paused[i] = plain_sector($sformatf("paused%0d_d%0d", i, offset), offset);
    program_config(paused[0]);

    // pair 0: a hold presented in every cycle from the pause on
    queue_beats(paused[0], -1, pause_beat + 1);
    queue_after(paused[0], 300, pause_beat + 1, BEATS);
    while (!(drv_sector == paused[0] && !drv_active && drv_beat == pause_beat + 1)) @(posedge core_clk);
    if (alloc_sector != paused[0] || alloc_pair != 0) fail($sformatf("testbench: the first paused sector at d = %0d was not allocated to pair 0", offset));
    pause_edge = drv_last_edge;
    last_edge = pause_edge + 300 + (BEATS - 1 - pause_beat);
    hold_until_accepted(0, 2000, $sformatf("hold of the paused sector at d = %0d", offset), accepted);
    if (accepted >= 0 && accepted <= last_edge) begin
      fail($sformatf("d = %0d: hold of pair 0 accepted at edge %0d, before the paused sector's last beat was taken at edge %0d",
                     offset, accepted, last_edge));
    end
    delay = -1;
    if (pair_sector[0] == paused[0] && land_edge > last_edge) delay = land_edge - last_edge;
    else fail($sformatf("d = %0d: the paused sector in pair 0 gave no land_valid after its last beat", offset));
    command(OP_REDETECT, 0, 1'b0, $sformatf("redetect of the paused sector at d = %0d", offset));
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, $sformatf("release of the paused sector at d = %0d", offset));

    // pair 1: a hold aimed at the edge at which the same pause put land_valid in pair 0
    queue_beats(paused[1], -1, pause_beat + 1);
    queue_after(paused[1], 300, pause_beat + 1, BEATS);
    while (!(drv_sector == paused[1] && !drv_active && drv_beat == pause_beat + 1)) @(posedge core_clk);
    last_edge = drv_last_edge + 300 + (BEATS - 1 - pause_beat);
    if (delay > 0) begin
      while (cyc < last_edge + delay - 1) @(posedge core_clk);
      command_drive(OP_HOLD, 1);
      command_wait_accept(accepted);
      command_idle();
      wait_cycles(4);
      if (land_edge == accepted && pair_sector[1] == paused[1]) begin
        if (!pair_held[1]) fail($sformatf("d = %0d: hold of pair 1 accepted at edge %0d, the edge of its land_valid, was refused", offset, accepted));
        else $display("core cycle %0d: d = %0d: hold of pair 1 accepted at edge %0d, the edge of its land_valid, %0d cycles after the last beat", cyc, offset, accepted, delay);
      end else begin
        fail($sformatf("testbench timing: d = %0d: the hold meant for the edge of land_valid was accepted at edge %0d, land_valid at edge %0d",
                       offset, accepted, land_edge));
      end
    end
    wait_ingest_idle();
    wait_lands(land_count + (flight_sector.size() > 0 ? 1 : 0));
    if (!pair_held[1]) hold_until_accepted(1, 200, $sformatf("hold of the second paused sector at d = %0d", offset), accepted);
    command(OP_RELEASE, 1, 1'b0, $sformatf("release of the second paused sector at d = %0d", offset));
  endtask

  // TEST: REALIGN KEEPS UP WITH COMMITS AND ZONE CHANGES (part of test=zone)
  // stages the offset and coefficients of sector s; coefficient writes retry while a load is pending
  task automatic stage_config(input int s);
    for (int m = 0; m < 4 * taps; m++) begin
      if (staged_word[m] != coeff_word(s, m)) begin
        ring_write(REG_COEFF_STAGED + 8'(m), coeff_word(s, m));
        staged_word[m] = coeff_word(s, m);
      end
    end
    if (staged_offset != sec_offset[s]) begin
      ring_write(REG_OFFSET_STAGED, offset_word(sec_offset[s]));
      staged_offset = sec_offset[s];
    end
  endtask

  // About 2,000 cycles into sector now, a commit of the set of sector next, which follows it with no gap.
  task automatic commit_during(input int now, input int next);
    wait_beat(now, 100);
    stage_config(next);
    wait_beat(now, 2000);
    ring_write(REG_COMMAND, COMMAND_COMMIT);
    committed_offset = staged_offset;
    for (int m = 0; m < 4 * taps; m++) committed_word[m] = staged_word[m];
    if (!(drv_active && drv_sector == now)) fail($sformatf("testbench timing: the commit meant for %s was not done within %s", sec_name[next], sec_name[now]));
  endtask

  // After a core reset, one sector in pair 0, held and read again and again. Then sectors back to back into pair 1,
  // with a commit about 2,000 cycles into each: first of the same set at d = 0, then zone changes to d = -64, 0,
  // +63, -64 and -17 with new coefficients, then no more commits. Every sector must land within 64 cycles of its
  // last beat (the model's deadline). The last one is then held and read, and three sectors with zone changes go
  // to pair 0 while pair 1 is held.
  localparam int LAG_SECTORS = 12;

  task automatic test_lag();
    int first;
    int s [LAG_SECTORS];
    int t [3];
    int offsets [LAG_SECTORS] = '{0, 0, 0, 0, 0, -64, 0, 63, -64, -17, -17, -17};
    bit fresh [LAG_SECTORS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0};
    int lands;
    core_reset_pulse();
    report_lands = 1'b1;
    first = plain_sector("lag_pair0", 0);
    for (int k = 0; k < LAG_SECTORS; k++) begin
      s[k] = new_sector($sformatf("lag%0d", k));
      sec_offset[s[k]] = offsets[k];
      if (k == 0) default_coeff(s[k]);
      else if (fresh[k]) random_coeff(s[k]);
      else for (int i = 0; i < COEFFS; i++) sec_coeff[s[k]][i] = sec_coeff[s[k - 1]][i];
      fill_samples(s[k], 1);
      make_expect(s[k]);
    end
    queue_sector(first, -1, 0);
    wait_lands(land_count + 1);
    hold_and_redetect(0, "hold of pair 0 before the back-to-back sectors");
    redetect_loop_on = 1'b1;
    fork
      redetect_loop();
    join_none
    lands = land_count;
    for (int k = 0; k < LAG_SECTORS; k++) queue_sector(s[k], -1, 0);
    for (int k = 0; k < 9; k++) commit_during(s[k], s[k + 1]);
    wait_ingest_idle();
    wait_lands(lands + LAG_SECTORS);
    redetect_loop_stop();
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release of pair 0 after the back-to-back sectors");
    hold_and_redetect(1, "hold of the last back-to-back sector");

    // zone changes into pair 0 while pair 1 is held and read
    t[0] = sector_like(s[LAG_SECTORS - 1], "lag_t0");
    t[1] = plain_sector("lag_t1", -64);
    t[2] = plain_sector("lag_t2", 63);
    random_coeff(t[2]);
    make_expect(t[2]);
    redetect_loop_on = 1'b1;
    fork
      redetect_loop();
    join_none
    lands = land_count;
    for (int k = 0; k < 3; k++) queue_sector(t[k], -1, 0);
    commit_during(t[0], t[1]);
    commit_during(t[1], t[2]);
    wait_ingest_idle();
    wait_lands(lands + 3);
    redetect_loop_stop();
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of pair 1 after the zone changes");
    hold_and_redetect(0, "hold of the last sector of the zone changes");
    wait_iteration_end();
    command(OP_RELEASE, 0, 1'b0, "release of the last sector of the zone changes");
  endtask

  // TEST: THE WINDOW OF A RING RESET (part of test=reset_ring)
  // A frame for another node in every ring cycle and ring_rst_n sampled low at three edges, r to s = r + 2. The
  // frame sampled at r + 2 goes out at r + 3, ring_out_valid is low at r + 4 to s + 4 (the frames sampled at r + 3
  // to s + 3 are dropped), and the frame sampled at s + 4 goes out at s + 5.
  task automatic ring_reset_window();
    int r;
    int s;
    int e;
    wait_ring(20);
    for (int i = 0; i < 24; i++) ring_send(1'b1, foreign_frame(), 0);
    wait_ring(6);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    r = rcyc;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    s = r + 2;
    wait_ring(12);
    if (ring_rst_at[r % 16] !== 1'b0 || ring_rst_at[s % 16] !== 1'b0 || ring_rst_at[(s + 1) % 16] !== 1'b1 || ring_rst_at[(r - 1) % 16] !== 1'b1) begin
      fail($sformatf("testbench: ring_rst_n was not sampled low at exactly edges %0d to %0d", r, s));
    end
    for (int k = r + 2; k <= s + 4; k++) begin
      if (ring_log_in_valid[k % RING_LOG] !== 1'b1) fail($sformatf("testbench: no frame sampled at ring edge %0d of the ring reset", k));
    end
    e = r + 3;
    if (ring_log_out_valid[e % RING_LOG] !== 1'b1 || ring_log_out_frame[e % RING_LOG] !== ring_log_in_frame[(r + 2) % RING_LOG]) begin
      fail($sformatf("ring reset from edge %0d to %0d: the frame %012h sampled at r + 2 did not go out at r + 3 (out valid %0b frame %012h)",
                     r, s, ring_log_in_frame[(r + 2) % RING_LOG], ring_log_out_valid[e % RING_LOG], ring_log_out_frame[e % RING_LOG]));
    end
    for (e = r + 4; e <= s + 4; e++) begin
      if (ring_log_out_valid[e % RING_LOG] !== 1'b0) fail($sformatf("ring reset from edge %0d to %0d: ring_out_valid high at r + %0d", r, s, e - r));
    end
    e = s + 5;
    if (ring_log_out_valid[e % RING_LOG] !== 1'b1 || ring_log_out_frame[e % RING_LOG] !== ring_log_in_frame[(s + 4) % RING_LOG]) begin
      fail($sformatf("ring reset from edge %0d to %0d: the frame %012h sampled at s + 4 did not go out at s + 5 (out valid %0b frame %012h)",
                     r, s, ring_log_in_frame[(s + 4) % RING_LOG], ring_log_out_valid[e % RING_LOG], ring_log_out_frame[e % RING_LOG]));
    end
    wait_ring(20);
  endtask

  // TEST: A RESPONSE AT THE EDGE OF A RING RESET (part of test=reset_ring)
  // A read of CONTROL is taken, and frames for other nodes in every ring cycle hold its response back until edge g,
  // the first with no frame. ring_rst_n is sampled low at edges r = g - lead to s = r + 2, and frames come again from
  // g + 1 on. Registers take their reset values only at edges r + 3 to s + 3, so a response put out at edge r + 1 or
  // r + 2 is sampled in full at the next edge. One due at r + 3 is lost with its request, which then never gets a
  // response.
  task automatic ring_reset_response(input int lead);
    int first;
    int g;
    int r;
    int s;
    int responses;
    logic [47:0] expected;
    wait_ring(30);
    ring_event_kind.delete();
    ring_event_code.delete();
    ring_event_data.delete();
    first = rcyc + 4;
    g = first + 24;
    r = g - lead;
    s = r + 2;
    ring_send(1'b1, request_frame(0, REG_CONTROL, 32'd0), first);
    for (int k = first + 1; k < g; k++) ring_send(1'b1, foreign_frame(), k);
    for (int k = g + 1; k <= s + 6; k++) ring_send(1'b1, foreign_frame(), k);

    // at a falling edge rcyc is already the number of the next rising edge
    do @(negedge ring_clk); while (rcyc < r);
    ring_rst_n = 1'b0;
    do @(negedge ring_clk); while (rcyc <= s);
    ring_rst_n = 1'b1;
    $display("ring reset from ring edge %0d to %0d with a response due at r + %0d", r, s, lead);
    wait_ring(8);

    if (ring_rst_at[r % 16] !== 1'b0 || ring_rst_at[s % 16] !== 1'b0 || ring_rst_at[(s + 1) % 16] !== 1'b1 || ring_rst_at[(r - 1) % 16] !== 1'b1) begin
      fail($sformatf("testbench: ring_rst_n was not sampled low at exactly edges %0d to %0d", r, s));
    end
    if (rcyc - first >= RING_LOG) fail("testbench: the ring log no longer holds the request");
    for (int k = first; k <= s + 5; k++) begin
      if (ring_log_in_valid[k % RING_LOG] !== (k != g)) fail($sformatf("testbench: ring_in_valid at edge %0d is %0b", k, ring_log_in_valid[k % RING_LOG]));
    end
    if (ring_log_out_valid[(first + 1) % RING_LOG] !== 1'b0) fail("testbench: the request before the ring reset was not taken");

    expected = {2'd2, NODE, REG_CONTROL, 32'h1};
    if (lead < 3) begin
      if (ring_log_out_valid[(g + 1) % RING_LOG] !== 1'b1 || ring_log_out_frame[(g + 1) % RING_LOG] !== expected) begin
        fail($sformatf("ring reset from edge %0d to %0d: the response put out at r + %0d was not sampled at r + %0d (out valid %0b frame %012h, expected %012h)",
                       r, s, lead, lead + 1, ring_log_out_valid[(g + 1) % RING_LOG], ring_log_out_frame[(g + 1) % RING_LOG], expected));
      end
    end
    wait_ring(50);
    responses = 0;
    foreach (ring_event_kind[i]) begin
      if (ring_event_kind[i] == EVENT_RESPONSE) responses++;
      else if (ring_event_kind[i] != EVENT_TAKEN) fail($sformatf("ring reset with the response due at r + %0d: ring event %0d", lead, ring_event_kind[i]));
    end
    if (responses != (lead < 3 ? 1 : 0)) begin
      fail($sformatf("ring reset with the response due at r + %0d: %0d responses, expected %0d", lead, responses, lead < 3 ? 1 : 0));
    end
  endtask

  // TEST: LONG SECTOR STREAMS (test=long, outside the sign-off runs)
  // After reset, long_sectors sectors (+sectors=N, 500 by default) go back to back at one beat a cycle, in four parts
  // of equal length. In the first no pair is held, so the sectors alternate. In the second pair 0 is held and read
  // again and again, so every sector goes to pair 1, and in the third the same with pair 1. In the last, the pair of
  // each next landing is held, read once and released. A third of the sectors follow a commit made about 2,000
  // cycles into the sector before, with a random offset and, for half of them, new coefficients. STATUS is read in
  // the middle of every other sector without a commit. The model requires every sector to land within 64 cycles of
  // its last beat and never to join a pair that still has two sectors to land. The last sector is held and read.
  localparam int LONG_SLOTS = 24;

  int long_sectors = 500;
  int long_first_slot = 0;
  int long_next_slot = 0;
  bit long_commands_done = 1'b0;

  function automatic bit slot_used(input int s);
    if (s == drv_sector || s == drv_tag_sector || s == pair_sector[0] || s == pair_sector[1]) return 1'b1;
    foreach (job_sector[i]) if (job_sector[i] == s) return 1'b1;
    foreach (flight_sector[i]) if (flight_sector[i] == s) return 1'b1;
    return 1'b0;
  endfunction

  // a slot of the sector store that no queued, driven, aligning or landed record refers to
  function automatic int free_slot();
    int s;
    for (int tries = 0; tries < LONG_SLOTS; tries++) begin
      s = long_first_slot + long_next_slot;
      long_next_slot = (long_next_slot + 1) % LONG_SLOTS;
      if (!slot_used(s)) return s;
    end
    return -1;
  endfunction

  // Waits for a land_valid in pair (either pair for -1) after which that pair can be held, holds it and starts an
  // iteration. Returns the pair.
  task automatic hold_at_next_land(input int pair, input string what, output int held);
    int start;
    int landed;
    start = cyc;
    held = -1;
    while (held < 0) begin
      @(posedge core_clk);
      landed = -1;
      if (land_valid === 1'b1 && (pair < 0 || land_pair === 1'(pair))) landed = int'(land_pair);
      if (landed >= 0) begin
        @(posedge core_clk);
        if (!predict_error(OP_HOLD, landed)) held = landed;
      end
      if (cyc - start > 3 * BEATS) begin
        fail($sformatf("%s: no land_valid in pair %0d after which it could be held, within %0d cycles", what, pair, 3 * BEATS));
        return;
      end
    end
    hold_and_redetect(held, what);
  endtask

  task automatic long_commands(input int first_allocation, input int part);
    int held;
    while (allocations < first_allocation + part) @(posedge core_clk);
    for (int p = 0; p < 2; p++) begin
      hold_at_next_land(p, $sformatf("hold of pair %0d for the one-pair part", p), held);
      $display("core cycle %0d: pair %0d held for the one-pair part", cyc, p);
      redetect_loop_on = 1'b1;
      fork
        redetect_loop();
      join_none
      while (allocations < first_allocation + (p + 2) * part) @(posedge core_clk);
      redetect_loop_stop();
      wait_iteration_end();
      command(OP_RELEASE, p, 1'b0, $sformatf("release of pair %0d after the one-pair part", p));
    end
    while (allocations < first_allocation + long_sectors - 2) begin
      hold_at_next_land(-1, "hold of the pair of the latest landing", held);
      $display("core cycle %0d: pair %0d held for one iteration", cyc, held);
      wait_iteration_end();
      command(OP_RELEASE, held, 1'b0, "release after one iteration");
    end
    long_commands_done = 1'b1;
  endtask

  task automatic test_long();
    int now;
    int next;
    int change;
    int first_allocation;
    int lands;
    int start;
    int commits;
    report_lands = 1'b1;
    long_first_slot = sectors_made;
    for (int i = 0; i < LONG_SLOTS; i++) void'(new_sector("long"));
    now = free_slot();
    sec_name[now] = "long0";
    sec_offset[now] = 0;
    default_coeff(now);
    fill_samples(now, 1);
    make_expect(now);
    first_allocation = allocations;
    lands = land_count;
    commits = 0;
    start = cyc;
    fork
      long_commands(first_allocation, long_sectors / 4);
    join_none
    queue_sector(now, -1, 0);

    // each sector is made and queued while the one before is driven
    for (int k = 1; k < long_sectors; k++) begin
      next = free_slot();
      if (next < 0) begin
        fail("testbench: no free slot in the sector store");
        break;
      end
      sec_name[next] = $sformatf("long%0d", k);
      sec_offset[next] = sec_offset[now];
      for (int i = 0; i < COEFFS; i++) sec_coeff[next][i] = sec_coeff[now][i];
      change = random_range(0, 5);
      if (change <= 1) sec_offset[next] = random_range(-64, 63);
      if (change == 0) random_coeff(next);
      fill_samples(next, 1);
      make_expect(next);
      queue_sector(next, -1, 0);
      if (change <= 1) begin
        commit_during(now, next);
        commits++;
      end else if (k % 2 == 0) begin
        wait_beat(now, 4000);
        check_model_status($sformatf("in the middle of sector %s", sec_name[now]));
      end
      while (!(drv_active && drv_sector == next)) @(posedge core_clk);
      now = next;
    end

    wait_ingest_idle();
    wait_lands(lands + long_sectors);
    while (!long_commands_done) begin
      @(posedge core_clk);
      if (cyc - start > (long_sectors + 4) * 2 * BEATS) begin
        fail("the command sequence of the long streams did not end");
        break;
      end
    end
    if (land_count - lands != long_sectors) fail($sformatf("%0d sectors landed out of %0d", land_count - lands, long_sectors));
    hold_and_redetect(alloc_pair, "hold of the last sector of the long streams");
    wait_iteration_end();
    command(OP_RELEASE, alloc_pair, 1'b0, "release of the last sector of the long streams");
    $display("long streams: %0d sectors with %0d commits in %0d cycles, worst align_cycles %0d",
             long_sectors, commits, cyc - start, worst_align);
  endtask

  // RUN
  int limit_us;

  initial begin : watchdog
    #10;
    case (test_name)
      "workload": limit_us = 150;
      "commands": limit_us = 250;
      "offsets": limit_us = 400;
      "zone": limit_us = 450;
      "bist": limit_us = 200;
      "ring": limit_us = 60;
      "parity": limit_us = 250;
      "abandon": limit_us = 550;
      "long": limit_us = 12 * long_sectors + 500;
      default: limit_us = 160;
    endcase
    #(limit_us * 1000.0);
    $display("watchdog: run %s did not end within %0d us of simulated time", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("ring_trace_from=%d", ring_trace_from));
    void'($value$plusargs("ring_trace_to=%d", ring_trace_to));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("sectors=%d", long_sectors));
    if ($test$plusargs("synthetic_cases")) synthetic_cases = 1'b1;
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    for (int i = 0; i < 16; i++) begin
      core_rst_at[i] = 1'b0;
      ring_rst_at[i] = 1'b0;
    end
    model_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_a = '0;
    ing_b = '0;
    ing_timing = '0;
    det_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_pair = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    ring_node_id = NODE;
    scan_clk_0 = 1'b0;
    scan_clk_1 = 1'b0;
    scan_clk_2 = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 24'h5a5a5a;

    reset_both();
    start_run();
    case (test_name)
      "workload": test_workload();
      "commands": test_commands();
      "offsets": test_offsets();
      "phase": test_phase();
      "zone": test_zone();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "parity": test_parity();
      "abandon": test_abandon();
      "long": test_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    if (flight_sector.size() > 0 && flight_last[0] >= 0) fail("a complete sector never landed");

    // clean runs end with no parity error on any path
    for (int path = 0; path < 3; path++) begin
      check_register(REG_PARITY_COUNT + 8'(path), 32'h0, $sformatf("PARITY_COUNT_%0d at the end of the run", path));
      check_register(REG_PARITY_ADDR + 8'(path), 32'h0, $sformatf("PARITY_ADDR_%0d at the end of the run", path));
    end
    if (rsp_due.size() > 0) fail("a command response is still owed at the end");
    // the workload prints its own; every other run that landed a sector gives its worst for the figure's range
    if (test_name != "workload" && worst_align >= 0) $display("FIGURE align_cycles %0d", worst_align);
    finish_run();
  end

endmodule
