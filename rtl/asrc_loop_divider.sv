// Serial divider of the loop filter
//
// Restoring division of R << 56 by the 28-bit divisor d = P >> 32, one quotient
// bit a cycle, 57 + log2(R) cycles in all. The quotient register keeps the low
// 40 bits, and a zero divisor gives all ones. Q lags one update, so the divider
// has a whole update interval and one subtraction a cycle keeps it off the
// critical paths. The dividend's only set bit enters on the first step, so a
// register marks that step: the subtraction then starts at a register and not
// behind a compare of the step count.
module asrc_loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [27:0] divisor,
  input  logic  [1:0] rate_shift,
  output logic        busy,
  output logic        done,
  output logic [39:0] quotient
);

  logic [5:0] steps_left;
  logic       launch;

  assign busy   = steps_left != 6'd0;
  assign launch = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      if (launch)     steps_left <= 6'd57 + 6'(rate_shift);
      else if (busy)  steps_left <= steps_left - 6'd1;
      done <= steps_left == 6'd1;
    end
  end

  logic datapath_clk;

  asrc_clock_gate u_gate (
    .clk        (clk),
    .enable     (launch | busy),
    .test_enable(test_enable),
    .gclk       (datapath_clk)
  );

  // One restoring step
  logic [27:0] divisor_held;
  logic        first_step;
  logic [27:0] remainder;
  logic        dividend_bit;
  logic [28:0] partial;
  logic [29:0] trial;

  assign dividend_bit = first_step;
  assign partial      = {remainder, dividend_bit};
  assign trial        = {1'b0, partial} - {2'b00, divisor_held};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
      first_step   <= 1'b0;
      remainder    <= '0;
      quotient     <= '0;
    end else if (launch) begin
      divisor_held <= divisor;
      first_step   <= 1'b1;
      remainder    <= '0;
      quotient     <= '0;
    end else if (busy) begin
      first_step <= 1'b0;
      remainder <= trial[29] ? partial[27:0] : trial[27:0];
      quotient  <= {quotient[38:0], ~trial[29]};
    end
  end

endmodule
