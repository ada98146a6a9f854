// Behavioral clock gate used by the realign unit test in place of the kit cell wrapper.
module rsb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
