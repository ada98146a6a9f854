// Four-state check that no control output of rsb is unknown once each reset has acted.
`timescale 1ns/1ps
module fourstate_tb;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        skip_reset;
  integer      cycle = 0;
  integer      errors = 0;

  wire         det_valid;
  wire [47:0]  det_data;
  wire         det_last;
  wire         cmd_ready;
  wire         cmd_rsp_valid;
  wire         cmd_rsp_error;
  wire         land_valid;
  wire         land_pair;
  wire         ring_out_valid;
  wire [47:0]  ring_out_frame;
  wire [23:0]  scan_out;

  rsb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ing_valid      (1'b0),
    .ing_first      (1'b0),
    .ing_a          (24'd0),
    .ing_b          (24'd0),
    .ing_timing     (16'd0),
    .det_valid      (det_valid),
    .det_ready      (1'b1),
    .det_data       (det_data),
    .det_last       (det_last),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_op         (2'd0),
    .cmd_pair       (1'b0),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_error  (cmd_rsp_error),
    .land_valid     (land_valid),
    .land_pair      (land_pair),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (6'd5),
    .scan_clk_0     (1'b0),
    .scan_clk_1     (1'b0),
    .scan_clk_2     (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // RESETS
  // +skip_reset leaves both resets high from the start, the deliberately bad input that must fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset;
    ring_rst_n = skip_reset;
    #200;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  // Every register is reset three core edges after the reset is sampled low, so checks start at cycle 8.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle >= 8) begin
      if ($isunknown({det_valid, det_last, cmd_ready, cmd_rsp_valid, cmd_rsp_error, land_valid, land_pair, scan_out})) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: unknown core control output: det_valid %b det_last %b cmd_ready %b cmd_rsp_valid %b cmd_rsp_error %b land_valid %b land_pair %b scan_out %h",
                   cycle, det_valid, det_last, cmd_ready, cmd_rsp_valid, cmd_rsp_error, land_valid, land_pair, scan_out);
        end
      end
    end
  end

  // RING OUTPUT
  always @(posedge ring_clk) begin
    if (cycle >= 80) begin
      if ($isunknown(ring_out_valid)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: unknown ring_out_valid", cycle);
        end
      end
    end
  end

  initial begin
    #2000;
    if (errors == 0) begin
      $display("FOURSTATE PASS: no control output unknown from the reset on, %0d core cycles", cycle);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control output samples", errors);
    end
    $finish;
  end
endmodule
