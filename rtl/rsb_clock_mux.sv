// Clock select at the root of one scan group.
module rsb_clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic clk_capture,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic select_func;
  logic select_shift;
  logic select_capture;

  // AND-OR form, so a select change while every input clock is low gives no edge
  assign select_func = !test_mode;
  assign select_shift = test_mode & scan_en;
  assign select_capture = test_mode & !scan_en;
  assign clk_out = (select_func & clk_func) | (select_shift & clk_shift) | (select_capture & clk_capture);

endmodule
