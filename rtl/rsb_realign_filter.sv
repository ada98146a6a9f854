// Eight-stage fractional-delay filter computing six aligned reader B samples a cycle.
module rsb_realign_filter #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [16*TAPS*8-1:0] coeff_active,
  input  logic                 in_valid,
  input  logic [107:0]         in_samples,        // positions 6w-6 .. 6w+11, earliest in [5:0]
  input  logic [15:0]          in_timing_first,   // block of lane 0
  input  logic [15:0]          in_timing_second,  // following block
  input  logic [6:0]           in_offset,         // lane 0 position within its block
  input  logic [1:0]           in_tag,
  output logic                 out_valid,
  output logic [35:0]          out_samples,
  output logic [1:0]           out_tag
);

  localparam int LANES = 6;
  localparam int STAGES = 8;
  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int WINDOW = 18;
  localparam int FIRST = 6 - TAPS / 2;   // window index of lane 0, tap 0 with a shift of -1

  // STAGE VALIDS
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES-1];

  // CLOCK GATE
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = in_valid | (|stage_valid[STAGES-2:0]);

  rsb_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 1: ISSUE REGISTERS
  logic [107:0] s1_samples;
  logic [15:0]  s1_timing_first;
  logic [15:0]  s1_timing_second;
  logic [6:0]   s1_offset;
  logic [1:0]   s1_tag;

  always_ff @(posedge pipe_clk) begin
    s1_samples <= in_samples;
    s1_timing_first <= in_timing_first;
    s1_timing_second <= in_timing_second;
    s1_offset <= in_offset;
    s1_tag <= in_tag;
  end

  // STAGE 2: DRIFT TIMES POSITION
  logic signed [14:0] s2_drift_part [LANES];
  logic [7:0]         s2_phase [LANES];
  logic [107:0]       s2_samples;
  logic [1:0]         s2_tag;
  logic signed [14:0] drift_part [LANES];
  logic [7:0]         lane_phase [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0]         lane_offset;
      logic [15:0]        lane_timing;
      logic signed [14:0] drift;
      logic signed [14:0] position;
      lane_offset = {1'b0, s1_offset} + 8'(lane);
      lane_timing = lane_offset[7] ? s1_timing_second : s1_timing_first;
      drift = {{7{lane_timing[15]}}, lane_timing[15:8]};
      position = {8'b00000000, lane_offset[6:0]};
      drift_part[lane] = drift * position;
      lane_phase[lane] = lane_timing[7:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s2_drift_part[lane] <= drift_part[lane];
      s2_phase[lane] <= lane_phase[lane];
    end
    s2_samples <= s1_samples;
    s2_tag <= s1_tag;
  end

  // STAGE 3: WHOLE SHIFT AND PHASE SET
  logic [1:0]   s3_shift [LANES];
  logic [3:0]   s3_set [LANES];
  logic [107:0] s3_samples;
  logic [1:0]   s3_tag;
  logic [16:0]  delay [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      delay[lane] = {2'b00, s2_phase[lane], 7'b0000000} + {{2{s2_drift_part[lane][14]}}, s2_drift_part[lane]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s3_shift[lane] <= delay[lane][16:15];
      s3_set[lane] <= delay[lane][14:11];
    end
    s3_samples <= s2_samples;
    s3_tag <= s2_tag;
  end

  // STAGE 4: COEFFICIENT AND SAMPLE SELECT
  logic [7:0] s4_coeff [LANES][TAPS];
  logic [5:0] s4_sample [LANES][TAPS];
  logic [1:0] s4_tag;
  logic [7:0] coeff_table [16][TAPS];
  logic [5:0] window [WINDOW];
  logic [5:0] tap_sample [LANES][TAPS];

  always_comb begin
    for (int set = 0; set < 16; set++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coeff_table[set][tap] = coeff_active[8*(set*TAPS+tap) +: 8];
      end
    end
    for (int index = 0; index < WINDOW; index++) begin
      window[index] = s3_samples[6*index +: 6];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        case (s3_shift[lane])
          2'b11:   tap_sample[lane][tap] = window[FIRST+lane+tap];
          2'b00:   tap_sample[lane][tap] = window[FIRST+lane+tap+1];
          default: tap_sample[lane][tap] = window[FIRST+lane+tap+2];
        endcase
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        s4_coeff[lane][tap] <= coeff_table[s3_set[lane]][tap];
        s4_sample[lane][tap] <= tap_sample[lane][tap];
      end
    end
    s4_tag <= s3_tag;
  end

  // STAGE 5: MULTIPLY
  logic signed [13:0] s5_product [LANES][TAPS];
  logic [1:0]         s5_tag;

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        s5_product[lane][tap] <= $signed(s4_sample[lane][tap]) * $signed(s4_coeff[lane][tap]);
      end
    end
    s5_tag <= s4_tag;
  end

  // STAGE 6: GROUP SUMS
  logic signed [15:0] s6_group [LANES][GROUPS];
  logic [1:0]         s6_tag;
  logic signed [15:0] group_sum [LANES][GROUPS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_sum[lane][group] = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
          if (tap / 4 == group) begin
            group_sum[lane][group] = group_sum[lane][group] + {{2{s5_product[lane][tap][13]}}, s5_product[lane][tap]};
          end
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        s6_group[lane][group] <= group_sum[lane][group];
      end
    end
    s6_tag <= s5_tag;
  end

  // STAGE 7: TOTAL
  logic signed [17:0] s7_total [LANES];
  logic [1:0]         s7_tag;
  logic signed [17:0] total [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      total[lane] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total[lane] = total[lane] + {{2{s6_group[lane][group][15]}}, s6_group[lane][group]};
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s7_total[lane] <= total[lane];
    end
    s7_tag <= s6_tag;
  end

  // STAGE 8: ROUND AND SATURATE
  logic [35:0]        s8_samples;
  logic [1:0]         s8_tag;
  logic [5:0]         saturated [LANES];
  logic signed [17:0] rounded [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[lane] = (s7_total[lane] + 18'sd32) >>> 6;
      if (rounded[lane] > 18'sd31) begin
        saturated[lane] = 6'd31;
      end else if (rounded[lane] < -18'sd32) begin
        saturated[lane] = 6'b100000;
      end else begin
        saturated[lane] = rounded[lane][5:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s8_samples[6*lane +: 6] <= saturated[lane];
    end
    s8_tag <= s7_tag;
  end

  assign out_samples = s8_samples;
  assign out_tag = s8_tag;

endmodule
