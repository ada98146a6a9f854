// Reset synchronizer giving an active-high reset from an asynchronous active-low pin.
module rsb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic sync0;
  logic sync1;

  // Plain flops, because the ASAP7 scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync0 <= rst_n;
    sync1 <= sync0;
  end

  assign reset = !sync1;

endmodule
