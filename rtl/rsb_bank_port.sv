// Request registers, read data register and BIST compare beside one SRAM macro.
module rsb_bank_port #(
  parameter int WIDTH = 39,        // 39 for a sample macro, 64 for a timing macro
  parameter int ADDR_BITS = 11,
  parameter bit PAIR = 1'b0,
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear_counters,

  // INGEST WRITE
  input  logic                 ingest_wr_valid,
  input  logic                 ingest_wr_pair,
  input  logic [1:0]           ingest_wr_bank,
  input  logic [ADDR_BITS-1:0] ingest_wr_addr,
  input  logic [WIDTH-1:0]     ingest_wr_data,

  // REALIGN WRITE AND READ
  input  logic                 realign_wr_valid,
  input  logic                 realign_wr_pair,
  input  logic [1:0]           realign_wr_bank,
  input  logic [ADDR_BITS-1:0] realign_wr_addr,
  input  logic [WIDTH-1:0]     realign_wr_data,
  input  logic                 realign_rd_valid,
  input  logic                 realign_rd_pair,
  input  logic [1:0]           realign_rd_bank,
  input  logic [ADDR_BITS-1:0] realign_rd_addr,

  // DETECTOR READ
  input  logic                 detector_rd_valid,
  input  logic                 detector_rd_pair,
  input  logic [1:0]           detector_rd_bank,
  input  logic [ADDR_BITS-1:0] detector_rd_addr,

  // BIST
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [10:0]          bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_inject,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  // READ DATA AND COUNTER
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_realign,
  output logic                 rd_detector,
  output logic [23:0]          access_count
);

  logic reset_q;
  logic gated_clk;

  logic ingest_match;
  logic realign_wr_match;
  logic realign_rd_match;
  logic detector_match;
  logic bist_match;
  logic request_any;
  logic clock_enable;

  logic                 next_ce;
  logic                 next_we;
  logic [ADDR_BITS-1:0] next_addr;
  logic [WIDTH-1:0]     next_wdata;
  logic                 next_tag_realign;
  logic                 next_tag_detector;
  logic                 next_tag_bist;
  logic [WIDTH-1:0]     bist_pattern;

  logic                 ce_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [WIDTH-1:0]     wdata_q;
  logic                 tag_realign_q;
  logic                 tag_detector_q;
  logic                 tag_bist_q;
  logic                 expect_q;

  logic                 macro_ce;
  logic [WIDTH-1:0]     macro_rdata;
  logic                 read_realign_q;
  logic                 read_detector_q;
  logic                 read_bist_q;
  logic                 read_expect_q;
  logic                 read_any;

  logic                 compare_valid_q;
  logic                 bist_active_q;
  logic                 bist_valid_q;
  logic                 bist_write_q;
  logic [10:0]          bist_addr_q;
  logic                 bist_data_q;
  logic                 bist_inject_q;
  logic                 compare_expect_q;
  logic                 mismatch;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // REQUEST DECODE
  assign ingest_match = ingest_wr_valid & (ingest_wr_pair == PAIR) & (ingest_wr_bank == 2'(BANK));
  assign realign_wr_match = realign_wr_valid & (realign_wr_pair == PAIR) & (realign_wr_bank == 2'(BANK));
  assign realign_rd_match = realign_rd_valid & (realign_rd_pair == PAIR) & (realign_rd_bank == 2'(BANK));
  assign detector_match = detector_rd_valid & (detector_rd_pair == PAIR) & (detector_rd_bank == 2'(BANK));

  // A timing macro takes part in the March sequence only on its own 256 rows.
  assign bist_match = bist_valid_q & ((bist_addr_q >> ADDR_BITS) == 11'd0);

  assign request_any = ingest_match | realign_wr_match | realign_rd_match | detector_match;

  // The w1 elements of a marked macro write bit 0 inverted, so the following r1 must fail.
  assign bist_pattern = {WIDTH{bist_data_q}} ^ {{(WIDTH - 1){1'b0}}, bist_inject_q & bist_write_q & bist_data_q};

  // FIXED PRIORITY
  // Schedules never collide, so this order only guards the macro.
  always_comb begin
    next_ce = 1'b0;
    next_we = 1'b0;
    next_addr = ingest_wr_addr;
    next_wdata = ingest_wr_data;
    next_tag_realign = 1'b0;
    next_tag_detector = 1'b0;
    next_tag_bist = 1'b0;
    if (bist_active_q) begin
      next_ce = bist_match;
      next_we = bist_write_q;
      next_addr = bist_addr_q[ADDR_BITS-1:0];
      next_wdata = bist_pattern;
      next_tag_bist = bist_match & !bist_write_q;
    end else if (ingest_match) begin
      next_ce = 1'b1;
      next_we = 1'b1;
    end else if (realign_wr_match) begin
      next_ce = 1'b1;
      next_we = 1'b1;
      next_addr = realign_wr_addr;
      next_wdata = realign_wr_data;
    end else if (realign_rd_match) begin
      next_ce = 1'b1;
      next_addr = realign_rd_addr;
      next_tag_realign = 1'b1;
    end else if (detector_match) begin
      next_ce = 1'b1;
      next_addr = detector_rd_addr;
      next_tag_detector = 1'b1;
    end
  end

  // CLOCK GATE
  // Runs until the last read has left every stage, so that the output tags and data fall back to zero.
  assign clock_enable = reset_q | clear_counters | bist_active | bist_active_q | bist_clear | request_any | ce_q | tag_realign_q
                        | tag_detector_q | tag_bist_q | read_realign_q | read_detector_q | read_bist_q
                        | rd_realign | rd_detector | compare_valid_q;

  rsb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOCAL BIST STAGE
  // The BIST sequencer sits mid-block, up to 180 um from this port, so its broadcast is registered here before it
  // steers the macro inputs. Every BIST access and its expected data therefore run one cycle after they are issued.
  // The stage is on this port's gated clock, which also keeps flat synthesis from merging the 14 copies into one.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      bist_active_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_inject_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_inject_q <= bist_inject;
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      tag_realign_q <= 1'b0;
      tag_detector_q <= 1'b0;
      tag_bist_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      ce_q <= next_ce;
      we_q <= next_we;
      addr_q <= next_addr;
      wdata_q <= next_wdata;
      tag_realign_q <= next_tag_realign;
      tag_detector_q <= next_tag_detector;
      tag_bist_q <= next_tag_bist;
      expect_q <= bist_data_q;
    end
  end

  // MACRO
  // Shift must not make random accesses, so scan_en holds the chip enable low.
  assign macro_ce = ce_q & !scan_en;

  if (WIDTH == 64) begin : g_timing
    rsb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (macro_rdata)
    );
  end else begin : g_sample
    rsb_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (macro_rdata)
    );
  end

  // READ TAGS BESIDE THE MACRO ACCESS
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      read_realign_q <= 1'b0;
      read_detector_q <= 1'b0;
      read_bist_q <= 1'b0;
      read_expect_q <= 1'b0;
    end else begin
      read_realign_q <= tag_realign_q & ce_q;
      read_detector_q <= tag_detector_q & ce_q;
      read_bist_q <= tag_bist_q & ce_q;
      read_expect_q <= expect_q;
    end
  end

  assign read_any = read_realign_q | read_detector_q | read_bist_q;

  // OUTPUT REGISTER
  // Data is zero unless this port read it, so the crossbar can merge ports with an OR.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      rd_data <= '0;
      rd_realign <= 1'b0;
      rd_detector <= 1'b0;
      compare_valid_q <= 1'b0;
      compare_expect_q <= 1'b0;
    end else begin
      rd_data <= macro_rdata & {WIDTH{read_any}};
      rd_realign <= read_realign_q;
      rd_detector <= read_detector_q;
      compare_valid_q <= read_bist_q;
      compare_expect_q <= read_expect_q;
    end
  end

  // BIST COMPARE
  assign mismatch = rd_data != {WIDTH{compare_expect_q}};

  always_ff @(posedge gated_clk) begin
    if (reset_q | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid_q & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ACCESS COUNTER
  always_ff @(posedge gated_clk) begin
    if (reset_q | clear_counters) begin
      access_count <= '0;
    end else if (macro_ce & (access_count != 24'hFFFFFF)) begin
      access_count <= access_count + 24'd1;
    end
  end

endmodule
