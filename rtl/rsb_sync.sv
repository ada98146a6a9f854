// Two-flop synchronizer for signals entering a clock domain.
module rsb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync0;
  logic [WIDTH-1:0] sync1;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync0 <= '0;
      sync1 <= '0;
    end else begin
      sync0 <= d;
      sync1 <= sync0;
    end
  end

  assign q = sync1;

endmodule
