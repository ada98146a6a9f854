// Read data merge from the bank ports to realign and the detector port.
module rsb_read_xbar (
  input  logic           clk,
  input  logic           reset,

  // BANK PORT OUTPUTS
  input  logic [12*39-1:0] sample_rd_data,      // macro m in [39m+38:39m]
  input  logic [11:0]      sample_rd_realign,
  input  logic [11:0]      sample_rd_detector,
  input  logic [2*64-1:0]  timing_rd_data,      // pair p in [64p+63:64p]
  input  logic [1:0]       timing_rd_realign,

  // REALIGN
  output logic [38:0]    realign_rd_data,
  output logic           realign_rd_valid,
  output logic [63:0]    realign_trd_data,
  output logic           realign_trd_valid,

  // DETECTOR
  output logic [38:0]    det_a_data,
  output logic [38:0]    det_b_data,
  output logic           det_rd_data_valid
);

  logic reset_q;

  logic [38:0] merge_realign;
  logic [38:0] merge_detector_a;
  logic [38:0] merge_detector_b;
  logic [63:0] merge_timing;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // MERGE BY TAG
  // Reader A macros are 0 to 2 and 6 to 8, reader B macros 3 to 5 and 9 to 11.
  always_comb begin
    merge_realign = '0;
    merge_detector_a = '0;
    merge_detector_b = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (slot % 2 == 1) begin
          merge_realign = merge_realign
                          | (sample_rd_data[39*(3*slot+bank) +: 39] & {39{sample_rd_realign[3*slot+bank]}});
          merge_detector_b = merge_detector_b
                             | (sample_rd_data[39*(3*slot+bank) +: 39] & {39{sample_rd_detector[3*slot+bank]}});
        end else begin
          merge_detector_a = merge_detector_a
                             | (sample_rd_data[39*(3*slot+bank) +: 39] & {39{sample_rd_detector[3*slot+bank]}});
        end
      end
    end
  end

  assign merge_timing = (timing_rd_data[63:0] & {64{timing_rd_realign[0]}})
                        | (timing_rd_data[127:64] & {64{timing_rd_realign[1]}});

  // MID-BLOCK STAGE
  always_ff @(posedge clk) begin
    if (reset_q) begin
      realign_rd_data <= '0;
      realign_rd_valid <= 1'b0;
      realign_trd_data <= '0;
      realign_trd_valid <= 1'b0;
      det_a_data <= '0;
      det_b_data <= '0;
      det_rd_data_valid <= 1'b0;
    end else begin
      realign_rd_data <= merge_realign;
      realign_rd_valid <= |{sample_rd_realign[11:9], sample_rd_realign[5:3]};
      realign_trd_data <= merge_timing;
      realign_trd_valid <= |timing_rd_realign;
      det_a_data <= merge_detector_a;
      det_b_data <= merge_detector_b;
      det_rd_data_valid <= |{sample_rd_detector[8:6], sample_rd_detector[2:0]};
    end
  end

endmodule
