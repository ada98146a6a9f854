// Read-retry sample buffer top level.
module rsb #(
  parameter int TAPS = 6
) (
  // CORE CLOCK AND INGEST (WEST)
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic [23:0] ing_a,
  input  logic [23:0] ing_b,
  input  logic [15:0] ing_timing,

  // DETECTOR AND COMMANDS (EAST)
  output logic        det_valid,
  input  logic        det_ready,
  output logic [47:0] det_data,
  output logic        det_last,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic        cmd_pair,
  output logic        cmd_rsp_valid,
  output logic        cmd_rsp_error,
  output logic        land_valid,
  output logic        land_pair,

  // RING (NORTH)
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic [5:0]  ring_node_id,

  // SCAN (SOUTH)
  input  logic        scan_clk_0,
  input  logic        scan_clk_1,
  input  logic        scan_clk_2,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // CLOCK ROOTS
  // Group 0 is the west end, group 1 the middle and group 2 the east end.
  logic core_clk_g0;
  logic core_clk_g1;
  logic core_clk_g2;
  logic ring_clk_g;

  rsb_clock_mux u_clock_mux_g0 (
    .clk_func    (core_clk),
    .clk_shift   (scan_clk_0),
    .clk_capture (scan_clk_0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (core_clk_g0)
  );

  rsb_clock_mux u_clock_mux_g1 (
    .clk_func    (core_clk),
    .clk_shift   (scan_clk_1),
    .clk_capture (scan_clk_0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (core_clk_g1)
  );

  rsb_clock_mux u_clock_mux_g2 (
    .clk_func    (core_clk),
    .clk_shift   (scan_clk_2),
    .clk_capture (scan_clk_0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (core_clk_g2)
  );

  rsb_clock_mux u_clock_mux_ring (
    .clk_func    (ring_clk),
    .clk_shift   (scan_clk_1),
    .clk_capture (scan_clk_0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (ring_clk_g)
  );

  // RESETS
  logic core_reset;
  logic ring_reset;

  rsb_reset_sync u_reset_sync_core (
    .clk   (core_clk_g1),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  rsb_reset_sync u_reset_sync_ring (
    .clk   (ring_clk_g),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // SCAN PORTS
  // The scan stage of the flow stitches the chains between these two points.
  logic [23:0] scan_head;
  logic [23:0] scan_tail;

  assign scan_head = scan_in & {24{test_mode}};
  assign scan_tail = scan_head;
  assign scan_out = scan_tail & {24{test_mode}};

  // RING NODE AND REGISTERS
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        core_ack;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;

  logic        ingest_enable;
  logic        parity_inject;
  logic [6:0]  offset_committed;
  logic        gen_commit;
  logic        gen_active;
  logic        coeff_load;
  logic        coeff_stage_wr_valid;
  logic [5:0]  coeff_stage_wr_index;
  logic [31:0] coeff_stage_wr_data;
  logic [5:0]  coeff_stage_rd_index;
  logic [31:0] coeff_stage_rd_data;
  logic        bist_start_req;
  logic [13:0] bist_inject_select;
  logic        clear_counters;

  logic [1:0]  pair_filling;
  logic [3:0]  pair_align;
  logic [1:0]  pair_held;
  logic        iteration_running;
  logic        redetect_queued;
  logic        refused_pulse;
  logic        bist_refused;
  logic [335:0] access_count;

  rsb_ring_node u_ring_node (
    .clk            (ring_clk_g),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_status    (core_status),
    .core_rdata     (core_rdata),
    .core_reset     (core_reset)
  );

  // INGEST
  localparam int SEQ_BITS = 3;          // sector sequence number, argued in rsb_realign

  logic        alloc_req;
  logic        alloc_abandon;
  logic        alloc_pair;
  logic        sector_valid;
  logic        sector_abandon;
  logic        sector_end;
  logic        sector_pair;
  logic [6:0]  sector_offset;
  logic [SEQ_BITS-1:0] sector_seq;
  logic        sector_gen;
  logic        filling;
  logic        filling_pair;
  logic        filling_gen;
  logic        fill_active;
  logic        fill_pair;
  logic [SEQ_BITS-1:0] fill_seq;
  logic [12:0] fill_word_limit;
  logic [8:0]  fill_timing_limit;
  logic        ing_b_next_valid;
  logic        ing_b_next_pair;
  logic [1:0]  ing_b_next_bank;
  logic        ing_t_next_valid;
  logic        ing_t_next_pair;

  logic        a_wr_valid;
  logic        a_wr_pair;
  logic [1:0]  a_wr_bank;
  logic [10:0] a_wr_addr;
  logic [38:0] a_wr_data;
  logic        b_wr_valid;
  logic        b_wr_pair;
  logic [1:0]  b_wr_bank;
  logic [10:0] b_wr_addr;
  logic [38:0] b_wr_data;
  logic        t_wr_valid;
  logic        t_wr_pair;
  logic [7:0]  t_wr_addr;
  logic [63:0] t_wr_data;

  logic        bist_go;
  logic        bist_running;

  rsb_ingest #(
    .SEQ_BITS (SEQ_BITS)
  ) u_ingest (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .ing_valid         (ing_valid),
    .ing_first         (ing_first),
    .ing_a             (ing_a),
    .ing_b             (ing_b),
    .ing_timing        (ing_timing),
    .ingest_enable     (ingest_enable),
    .parity_inject     (parity_inject),
    .offset_committed  (offset_committed),
    .gen_commit        (gen_commit),
    .bist_go           (bist_go),
    .bist_running      (bist_running),
    .alloc_req         (alloc_req),
    .alloc_abandon     (alloc_abandon),
    .alloc_pair        (alloc_pair),
    .sector_valid      (sector_valid),
    .sector_abandon    (sector_abandon),
    .sector_end        (sector_end),
    .sector_pair       (sector_pair),
    .sector_offset     (sector_offset),
    .sector_seq        (sector_seq),
    .sector_gen        (sector_gen),
    .filling           (filling),
    .filling_pair      (filling_pair),
    .filling_gen       (filling_gen),
    .fill_active       (fill_active),
    .fill_pair         (fill_pair),
    .fill_seq          (fill_seq),
    .fill_word_limit   (fill_word_limit),
    .fill_timing_limit (fill_timing_limit),
    .ing_b_next_valid  (ing_b_next_valid),
    .ing_b_next_pair   (ing_b_next_pair),
    .ing_b_next_bank   (ing_b_next_bank),
    .ing_t_next_valid  (ing_t_next_valid),
    .ing_t_next_pair   (ing_t_next_pair),
    .a_wr_valid        (a_wr_valid),
    .a_wr_pair         (a_wr_pair),
    .a_wr_bank         (a_wr_bank),
    .a_wr_addr         (a_wr_addr),
    .a_wr_data         (a_wr_data),
    .b_wr_valid        (b_wr_valid),
    .b_wr_pair         (b_wr_pair),
    .b_wr_bank         (b_wr_bank),
    .b_wr_addr         (b_wr_addr),
    .b_wr_data         (b_wr_data),
    .t_wr_valid        (t_wr_valid),
    .t_wr_pair         (t_wr_pair),
    .t_wr_addr         (t_wr_addr),
    .t_wr_data         (t_wr_data)
  );

  // REALIGN AND COEFFICIENTS
  logic [16*TAPS*8-1:0] coeff_active;
  logic        realign_rd_valid;
  logic        realign_rd_pair;
  logic [1:0]  realign_rd_bank;
  logic [10:0] realign_rd_addr;
  logic        realign_wr_valid;
  logic        realign_wr_pair;
  logic [1:0]  realign_wr_bank;
  logic [10:0] realign_wr_addr;
  logic [38:0] realign_wr_data;
  logic        realign_trd_valid;
  logic        realign_trd_pair;
  logic [7:0]  realign_trd_addr;
  logic [38:0] realign_rd_data;
  logic        realign_rd_data_valid;
  logic [63:0] realign_trd_data;
  logic        realign_trd_data_valid;
  logic        align_done;
  logic        align_done_pair;
  logic [1:0]  realign_busy_gen;
  logic        realign_par_err_valid;
  logic        realign_par_err_pair;
  logic [12:0] realign_par_err_word;
  logic        realign_busy;

  rsb_coeff_bank #(
    .TAPS (TAPS)
  ) u_coeff_bank (
    .clk            (core_clk_g1),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .stage_wr_valid (coeff_stage_wr_valid),
    .stage_wr_index (coeff_stage_wr_index),
    .stage_wr_data  (coeff_stage_wr_data),
    .stage_rd_index (coeff_stage_rd_index),
    .stage_rd_data  (coeff_stage_rd_data),
    .load           (coeff_load),
    .coeff_active   (coeff_active)
  );

  rsb_realign #(
    .TAPS     (TAPS),
    .SEQ_BITS (SEQ_BITS)
  ) u_realign (
    .clk               (core_clk_g1),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .abort             (bist_go),
    .coeff_active      (coeff_active),
    .gen_active        (gen_active),
    .sector_valid      (sector_valid),
    .sector_abandon    (sector_abandon),
    .sector_end        (sector_end),
    .sector_pair       (sector_pair),
    .sector_offset     (sector_offset),
    .sector_seq        (sector_seq),
    .sector_gen        (sector_gen),
    .fill_active       (fill_active),
    .fill_pair         (fill_pair),
    .fill_seq          (fill_seq),
    .fill_word_limit   (fill_word_limit),
    .fill_timing_limit (fill_timing_limit),
    .ing_b_next_valid  (ing_b_next_valid),
    .ing_b_next_pair   (ing_b_next_pair),
    .ing_b_next_bank   (ing_b_next_bank),
    .ing_t_next_valid  (ing_t_next_valid),
    .ing_t_next_pair   (ing_t_next_pair),
    .rd_data           (realign_rd_data),
    .rd_data_valid     (realign_rd_data_valid),
    .trd_data          (realign_trd_data),
    .trd_data_valid    (realign_trd_data_valid),
    .rd_valid          (realign_rd_valid),
    .rd_pair           (realign_rd_pair),
    .rd_bank           (realign_rd_bank),
    .rd_addr           (realign_rd_addr),
    .wr_valid          (realign_wr_valid),
    .wr_pair           (realign_wr_pair),
    .wr_bank           (realign_wr_bank),
    .wr_addr           (realign_wr_addr),
    .wr_data           (realign_wr_data),
    .trd_valid         (realign_trd_valid),
    .trd_pair          (realign_trd_pair),
    .trd_addr          (realign_trd_addr),
    .align_done        (align_done),
    .align_done_pair   (align_done_pair),
    .busy_gen_valid    (realign_busy_gen),
    .par_err_valid     (realign_par_err_valid),
    .par_err_pair      (realign_par_err_pair),
    .par_err_word      (realign_par_err_word),
    .busy              (realign_busy)
  );

  // SLOT MANAGER AND DETECTOR PORT
  logic        held_valid;
  logic        held_pair;
  logic        head_load;
  logic        head_ready;
  logic        redetect_accept;
  logic        det_rd_valid;
  logic        det_rd_pair;
  logic [1:0]  det_rd_bank;
  logic [10:0] det_rd_addr;
  logic [38:0] det_a_data;
  logic [38:0] det_b_data;
  logic        det_rd_data_valid;
  logic [1:0]  det_par_err_valid;
  logic [1:0]  det_par_err_pair;
  logic [25:0] det_par_err_word;

  rsb_slot_manager u_slot_manager (
    .clk               (core_clk_g2),
    .reset             (core_reset),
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
    .fill_active       (filling),
    .fill_pair         (filling_pair),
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
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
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
    .par_err_valid     (det_par_err_valid),
    .par_err_pair      (det_par_err_pair),
    .par_err_word      (det_par_err_word)
  );

  // BIST
  logic        bist_active;
  logic        bist_valid;
  logic        bist_write;
  logic [10:0] bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [13:0] bist_inject;
  logic        bist_done;
  logic        bist_pass;
  logic [13:0] bist_fail;
  logic [13:0] bank_fail;

  rsb_bist u_bist (
    .clk                (core_clk_g1),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .bist_go            (bist_go),
    .bist_inject_select (bist_inject_select),
    .bank_fail          (bank_fail),
    .bist_active        (bist_active),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_inject        (bist_inject),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail)
  );

  rsb_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                  (core_clk_g1),
    .reset                (core_reset),
    .scan_en              (scan_en),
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
    .bist_inject          (bist_inject_select),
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
    .par_err_valid        ({realign_par_err_valid, det_par_err_valid}),
    .par_err_pair         ({realign_par_err_pair, det_par_err_pair}),
    .par_err_word         ({realign_par_err_word, det_par_err_word}),
    .fill_active          (filling),
    .fill_gen             (filling_gen),
    .realign_busy_gen     (realign_busy_gen),
    .access_count         (access_count)
  );

  // READ CROSSBAR
  logic [12*39-1:0] sample_rd_data;
  logic [11:0]      sample_rd_realign;
  logic [11:0]      sample_rd_detector;
  logic [2*64-1:0]  timing_rd_data;
  logic [1:0]       timing_rd_realign;
  logic [1:0]       timing_rd_detector;

  rsb_read_xbar u_read_xbar (
    .clk                (core_clk_g1),
    .reset              (core_reset),
    .sample_rd_data     (sample_rd_data),
    .sample_rd_realign  (sample_rd_realign),
    .sample_rd_detector (sample_rd_detector),
    .timing_rd_data     (timing_rd_data),
    .timing_rd_realign  (timing_rd_realign),
    .realign_rd_data    (realign_rd_data),
    .realign_rd_valid   (realign_rd_data_valid),
    .realign_trd_data   (realign_trd_data),
    .realign_trd_valid  (realign_trd_data_valid),
    .det_a_data         (det_a_data),
    .det_b_data         (det_b_data),
    .det_rd_data_valid  (det_rd_data_valid)
  );

  // Nothing reads these; the timing macros never serve the detector.
  logic unused;
  assign unused = ^{realign_busy, timing_rd_detector};

  // BANK PORTS
  // SLOT 0, READER A OF PAIR 0
  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (0)
  ) u_bank_s0_b0 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[0]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[0]),
    .rd_data           (sample_rd_data[38:0]),
    .rd_realign        (sample_rd_realign[0]),
    .rd_detector       (sample_rd_detector[0]),
    .access_count      (access_count[23:0])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (1)
  ) u_bank_s0_b1 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[1]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[1]),
    .rd_data           (sample_rd_data[77:39]),
    .rd_realign        (sample_rd_realign[1]),
    .rd_detector       (sample_rd_detector[1]),
    .access_count      (access_count[47:24])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (2)
  ) u_bank_s0_b2 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[2]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[2]),
    .rd_data           (sample_rd_data[116:78]),
    .rd_realign        (sample_rd_realign[2]),
    .rd_detector       (sample_rd_detector[2]),
    .access_count      (access_count[71:48])
  );

  // SLOT 1, READER B OF PAIR 0
  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (0)
  ) u_bank_s1_b0 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[3]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[3]),
    .rd_data           (sample_rd_data[155:117]),
    .rd_realign        (sample_rd_realign[3]),
    .rd_detector       (sample_rd_detector[3]),
    .access_count      (access_count[95:72])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (1)
  ) u_bank_s1_b1 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[4]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[4]),
    .rd_data           (sample_rd_data[194:156]),
    .rd_realign        (sample_rd_realign[4]),
    .rd_detector       (sample_rd_detector[4]),
    .access_count      (access_count[119:96])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b0),
    .BANK      (2)
  ) u_bank_s1_b2 (
    .clk               (core_clk_g0),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[5]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[5]),
    .rd_data           (sample_rd_data[233:195]),
    .rd_realign        (sample_rd_realign[5]),
    .rd_detector       (sample_rd_detector[5]),
    .access_count      (access_count[143:120])
  );

  // SLOT 2, READER A OF PAIR 1
  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (0)
  ) u_bank_s2_b0 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[6]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[6]),
    .rd_data           (sample_rd_data[272:234]),
    .rd_realign        (sample_rd_realign[6]),
    .rd_detector       (sample_rd_detector[6]),
    .access_count      (access_count[167:144])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (1)
  ) u_bank_s2_b1 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[7]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[7]),
    .rd_data           (sample_rd_data[311:273]),
    .rd_realign        (sample_rd_realign[7]),
    .rd_detector       (sample_rd_detector[7]),
    .access_count      (access_count[191:168])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (2)
  ) u_bank_s2_b2 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (a_wr_valid),
    .ingest_wr_pair    (a_wr_pair),
    .ingest_wr_bank    (a_wr_bank),
    .ingest_wr_addr    (a_wr_addr),
    .ingest_wr_data    (a_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (11'd0),
    .realign_wr_data   (39'd0),
    .realign_rd_valid  (1'b0),
    .realign_rd_pair   (1'b0),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (11'd0),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[8]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[8]),
    .rd_data           (sample_rd_data[350:312]),
    .rd_realign        (sample_rd_realign[8]),
    .rd_detector       (sample_rd_detector[8]),
    .access_count      (access_count[215:192])
  );

  // SLOT 3, READER B OF PAIR 1
  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (0)
  ) u_bank_s3_b0 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[9]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[9]),
    .rd_data           (sample_rd_data[389:351]),
    .rd_realign        (sample_rd_realign[9]),
    .rd_detector       (sample_rd_detector[9]),
    .access_count      (access_count[239:216])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (1)
  ) u_bank_s3_b1 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[10]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[10]),
    .rd_data           (sample_rd_data[428:390]),
    .rd_realign        (sample_rd_realign[10]),
    .rd_detector       (sample_rd_detector[10]),
    .access_count      (access_count[263:240])
  );

  rsb_bank_port #(
    .WIDTH     (39),
    .ADDR_BITS (11),
    .PAIR      (1'b1),
    .BANK      (2)
  ) u_bank_s3_b2 (
    .clk               (core_clk_g2),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (b_wr_valid),
    .ingest_wr_pair    (b_wr_pair),
    .ingest_wr_bank    (b_wr_bank),
    .ingest_wr_addr    (b_wr_addr),
    .ingest_wr_data    (b_wr_data),
    .realign_wr_valid  (realign_wr_valid),
    .realign_wr_pair   (realign_wr_pair),
    .realign_wr_bank   (realign_wr_bank),
    .realign_wr_addr   (realign_wr_addr),
    .realign_wr_data   (realign_wr_data),
    .realign_rd_valid  (realign_rd_valid),
    .realign_rd_pair   (realign_rd_pair),
    .realign_rd_bank   (realign_rd_bank),
    .realign_rd_addr   (realign_rd_addr),
    .detector_rd_valid (det_rd_valid),
    .detector_rd_pair  (det_rd_pair),
    .detector_rd_bank  (det_rd_bank),
    .detector_rd_addr  (det_rd_addr),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[11]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[11]),
    .rd_data           (sample_rd_data[467:429]),
    .rd_realign        (sample_rd_realign[11]),
    .rd_detector       (sample_rd_detector[11]),
    .access_count      (access_count[287:264])
  );

  // TIMING WORDS
  rsb_bank_port #(
    .WIDTH     (64),
    .ADDR_BITS (8),
    .PAIR      (1'b0),
    .BANK      (0)
  ) u_tbank_p0 (
    .clk               (core_clk_g1),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (t_wr_valid),
    .ingest_wr_pair    (t_wr_pair),
    .ingest_wr_bank    (2'd0),
    .ingest_wr_addr    (t_wr_addr),
    .ingest_wr_data    (t_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (8'd0),
    .realign_wr_data   (64'd0),
    .realign_rd_valid  (realign_trd_valid),
    .realign_rd_pair   (realign_trd_pair),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (realign_trd_addr),
    .detector_rd_valid (1'b0),
    .detector_rd_pair  (1'b0),
    .detector_rd_bank  (2'd0),
    .detector_rd_addr  (8'd0),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[12]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[12]),
    .rd_data           (timing_rd_data[63:0]),
    .rd_realign        (timing_rd_realign[0]),
    .rd_detector       (timing_rd_detector[0]),
    .access_count      (access_count[311:288])
  );

  rsb_bank_port #(
    .WIDTH     (64),
    .ADDR_BITS (8),
    .PAIR      (1'b1),
    .BANK      (0)
  ) u_tbank_p1 (
    .clk               (core_clk_g1),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .clear_counters    (clear_counters),
    .ingest_wr_valid   (t_wr_valid),
    .ingest_wr_pair    (t_wr_pair),
    .ingest_wr_bank    (2'd0),
    .ingest_wr_addr    (t_wr_addr),
    .ingest_wr_data    (t_wr_data),
    .realign_wr_valid  (1'b0),
    .realign_wr_pair   (1'b0),
    .realign_wr_bank   (2'd0),
    .realign_wr_addr   (8'd0),
    .realign_wr_data   (64'd0),
    .realign_rd_valid  (realign_trd_valid),
    .realign_rd_pair   (realign_trd_pair),
    .realign_rd_bank   (2'd0),
    .realign_rd_addr   (realign_trd_addr),
    .detector_rd_valid (1'b0),
    .detector_rd_pair  (1'b0),
    .detector_rd_bank  (2'd0),
    .detector_rd_addr  (8'd0),
    .bist_active       (bist_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_inject       (bist_inject[13]),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail[13]),
    .rd_data           (timing_rd_data[127:64]),
    .rd_realign        (timing_rd_realign[1]),
    .rd_detector       (timing_rd_detector[1]),
    .access_count      (access_count[335:312])
  );

endmodule
