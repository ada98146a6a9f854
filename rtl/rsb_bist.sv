// March C- sequencer driving all fourteen macros in parallel.
module rsb_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bist_go,
  input  logic [13:0] bist_inject_select,
  input  logic [13:0] bank_fail,

  // TO THE BANK PORTS
  output logic        bist_active,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [10:0] bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic [13:0] bist_inject,

  // STATUS
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [13:0] bist_fail
);

  localparam int DRAIN_CYCLES = 8;      // last operation to its compare result in bist_fail

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  logic   reset_q;
  logic   gated_clk;
  state_t state_q;

  logic [2:0]  element_q;
  logic [10:0] address_q;
  logic        second_q;                // second operation at this address
  logic [3:0]  drain_q;

  logic        element_down;
  logic        element_single;
  logic        op_write;
  logic        op_data;
  logic        address_last;
  logic        element_last;
  logic [2:0]  next_element;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  rsb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset_q | bist_go | bist_running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_single = (element_q == 3'd0) | (element_q == 3'd5);
  assign op_write = (element_q == 3'd0) | second_q;

  always_comb begin
    case (element_q)
      3'd1: op_data = second_q;
      3'd2: op_data = !second_q;
      3'd3: op_data = second_q;
      3'd4: op_data = !second_q;
      default: op_data = 1'b0;
    endcase
  end

  assign address_last = element_down ? (address_q == 11'd0) : (address_q == 11'h7FF);
  assign element_last = element_single | second_q;
  assign next_element = element_q + 3'd1;

  // SEQUENCER
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      state_q <= IDLE;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      drain_q <= '0;
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_inject <= '0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;
      case (state_q)
        IDLE: begin
          if (bist_go) begin
            state_q <= CLEAR;
            bist_active <= 1'b1;
            bist_running <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= '0;
            bist_clear <= 1'b1;
            bist_inject <= bist_inject_select;
            element_q <= '0;
            address_q <= '0;
            second_q <= 1'b0;
          end
        end
        CLEAR: begin
          state_q <= RUN;
        end
        RUN: begin
          bist_valid <= 1'b1;
          bist_write <= op_write;
          bist_addr <= address_q;
          bist_data <= op_data;
          if (element_single | second_q) begin
            second_q <= 1'b0;
          end else begin
            second_q <= 1'b1;
          end
          if (element_last) begin
            if (!address_last) begin
              address_q <= element_down ? address_q - 11'd1 : address_q + 11'd1;
            end else if (element_q == 3'd5) begin
              state_q <= DRAIN;
              drain_q <= 4'(DRAIN_CYCLES);
            end else begin
              element_q <= next_element;
              address_q <= ((next_element == 3'd3) | (next_element == 3'd4)) ? 11'h7FF : 11'd0;
            end
          end
        end
        DRAIN: begin
          bist_fail <= bist_fail | bank_fail;
          drain_q <= drain_q - 4'd1;
          if (drain_q == 4'd0) begin
            state_q <= IDLE;
            bist_active <= 1'b0;
            bist_running <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= !(|(bist_fail | bank_fail));
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
