// Staged and active coefficient banks of the realignment filter.
module rsb_coeff_bank #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 stage_wr_valid,
  input  logic [5:0]           stage_wr_index,
  input  logic [31:0]          stage_wr_data,
  input  logic [5:0]           stage_rd_index,
  output logic [31:0]          stage_rd_data,
  input  logic                 load,
  output logic [16*TAPS*8-1:0] coeff_active
);

  localparam int WORDS = 4 * TAPS;

  logic                 reset_q;
  logic [32*WORDS-1:0]  staged_flat;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // The reset set passes samples through: tap TAPS/2-1 of every phase set is 64, all others 0.
  function automatic logic [31:0] pass_word(input int word);
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if ((4 * word + lane) % TAPS == TAPS / 2 - 1) begin
        value[8*lane +: 8] = 8'd64;
      end
    end
    return value;
  endfunction

  // COEFFICIENT WORDS
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam logic [31:0] RESET_WORD = pass_word(word);

    logic        staged_enable;
    logic        active_enable;
    logic        staged_clk;
    logic        active_clk;
    logic [31:0] staged_word;
    logic [31:0] active_word;

    assign staged_enable = reset_q | (stage_wr_valid & (stage_wr_index == 6'(word)));
    assign active_enable = reset_q | load;

    rsb_clock_gate u_gate_staged (
      .clk         (clk),
      .enable      (staged_enable),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    rsb_clock_gate u_gate_active (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (reset_q) begin
        staged_word <= RESET_WORD;
      end else begin
        staged_word <= stage_wr_data;
      end
    end

    always_ff @(posedge active_clk) begin
      if (reset_q) begin
        active_word <= RESET_WORD;
      end else begin
        active_word <= staged_word;
      end
    end

    assign staged_flat[32*word +: 32] = staged_word;
    assign coeff_active[32*word +: 32] = active_word;
  end

  // STAGED READ BACK
  always_comb begin
    stage_rd_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (stage_rd_index == 6'(word)) begin
        stage_rd_data = staged_flat[32*word +: 32];
      end
    end
  end

endmodule
