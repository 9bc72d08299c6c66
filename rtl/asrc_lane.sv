// MAC lane
//
// A lane holds channel l of every port in its own sample bank and multiplies each tap's
// sample by the broadcast coefficient. A bank word carries an even and odd sample pair and
// the bank output holds between reads, so a word serves two taps and the bank is free for
// writes in between, among them the lane's own half-band results. The product is a radix-4
// Booth array reduced to a sum and carry pair, and the accumulator adds both in one cycle.
module asrc_lane
  import asrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst_n,

  // Bank command, registered here next to the bank
  input  logic                       sample_enable,
  input  logic                       sample_write,
  input  logic                       sample_clear,
  input  logic [SRAM_ADDR_BITS-1:0]  sample_addr,
  input  logic                       sample_half,
  input  logic [SAMPLE_BITS-1:0]     sample_wdata,
  input  logic                       sample_result,

  // Tap control, in step with the bank command
  input  logic                       tap_half,
  input  logic                       tap_first,
  input  logic                       tap_last,
  input  logic                       tap_zero,

  input  logic [COEF_BITS-1:0]       coefficient,
  output logic [SAMPLE_BITS-1:0]     result
);

  localparam int W = ACC_BITS;
  localparam int DIGITS = COEF_BITS / 2;
  localparam int ROWS = DIGITS + 1;

  // Sign-extension constant of the Booth rows, taken through the full accumulator width so
  // that the rows of a zero product sum to exactly zero.
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] sum;
    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum + (W'(1) << (SAMPLE_BITS + 2 * i));
    end
    return -sum;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  // Bank command register
  logic                       enable_q;
  logic                       write_q;
  logic                       clear_q;
  logic                       half_q;
  logic [SRAM_ADDR_BITS-1:0]  addr_q;
  logic [SAMPLE_BITS-1:0]     wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= sample_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= sample_write;
    clear_q <= sample_clear;
    half_q  <= sample_half;
    addr_q  <= sample_addr;
    wdata_q <= sample_result ? result : sample_wdata;
  end

  // Sample bank
  logic [SRAM_DATA_BITS-1:0] bank_wdata;
  logic [SRAM_DATA_BITS-1:0] bank_wmask;
  logic [SRAM_DATA_BITS-1:0] bank_rdata;

  assign bank_wdata = {8'd0, wdata_q, 8'd0, wdata_q};
  assign bank_wmask = {{32{clear_q | half_q}}, {32{clear_q | ~half_q}}};

  asrc_sram u_sample_bank (
    .clk    (clk),
    .enable (enable_q),
    .write  (write_q),
    .addr   (addr_q),
    .wdata  (bank_wdata),
    .wmask  (bank_wmask),
    .rdata  (bank_rdata)
  );

  // Tap control pipeline
  logic [2:0] half_pipe;
  logic [5:0] first_pipe;
  logic [6:0] last_pipe;
  logic [6:0] zero_pipe;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_pipe  <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      zero_pipe  <= '0;
    end else begin
      half_pipe  <= {half_pipe[1:0], tap_half};
      first_pipe <= {first_pipe[4:0], tap_first};
      last_pipe  <= {last_pipe[5:0], tap_last};
      zero_pipe  <= {zero_pipe[5:0], tap_zero};
    end
  end

  // Read register at the bank pins
  logic [SRAM_DATA_BITS-1:0] read_q;

  always_ff @(posedge gclk) begin
    read_q <= bank_rdata;
  end

  // Pair select and operand registers
  logic [SAMPLE_BITS-1:0] sample_q;
  logic [COEF_BITS-1:0]   coef_q;

  always_ff @(posedge gclk) begin
    sample_q <= half_pipe[2] ? read_q[32 +: SAMPLE_BITS] : read_q[0 +: SAMPLE_BITS];
    coef_q   <= coefficient;
  end

  // Booth recoding
  logic [COEF_BITS:0]     coef_extended;
  logic [DIGITS-1:0]      one;
  logic [DIGITS-1:0]      two;
  logic [DIGITS-1:0]      neg;
  logic [DIGITS-1:0]      one_q;
  logic [DIGITS-1:0]      two_q;
  logic [DIGITS-1:0]      neg_q;
  logic [SAMPLE_BITS-1:0] multiplicand_q;

  assign coef_extended = {coef_q, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one[i] = coef_extended[2 * i + 1] ^ coef_extended[2 * i];
      two[i] = coef_extended[2 * i +: 3] == 3'b011 || coef_extended[2 * i +: 3] == 3'b100;
      neg[i] = coef_extended[2 * i + 2];
    end
  end

  always_ff @(posedge gclk) begin
    one_q          <= one;
    two_q          <= two;
    neg_q          <= neg;
    multiplicand_q <= sample_q;
  end

  // Partial product rows
  logic [ROWS-1:0][W-1:0] rows;

  always_comb begin
    rows[DIGITS] = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      logic [SAMPLE_BITS:0] selected;
      logic [SAMPLE_BITS:0] signed_row;
      selected = '0;
      if (one_q[i]) begin
        selected = {multiplicand_q[SAMPLE_BITS-1], multiplicand_q};
      end else if (two_q[i]) begin
        selected = {multiplicand_q, 1'b0};
      end
      signed_row = selected ^ {(SAMPLE_BITS + 1){neg_q[i]}};
      rows[i] = W'({~signed_row[SAMPLE_BITS], signed_row[SAMPLE_BITS-1:0]}) << (2 * i);
      rows[DIGITS][2 * i] = neg_q[i];
    end
  end

  // Carry-save tree, 13 rows to 2
  function automatic logic [1:0][W-1:0] compress(input logic [W-1:0] a, b, c);
    logic [W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[W-2:0], 1'b0}, a ^ b ^ c};
  endfunction

  logic [8:0][W-1:0] level1;
  logic [5:0][W-1:0] level2;
  logic [3:0][W-1:0] level3;
  logic [2:0][W-1:0] level4;
  logic [1:0][W-1:0] level5;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g +: 2] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2 * g +: 2] = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2 * g +: 2] = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];

    level5 = compress(level4[0], level4[1], level4[2]);
  end

  logic [W-1:0] sum_q;
  logic [W-1:0] carry_q;

  always_ff @(posedge gclk) begin
    sum_q   <= level5[0];
    carry_q <= level5[1];
  end

  // Accumulator
  // The first tap of a port loads the product plus the rounding half of the result, so ports
  // follow without a bubble and the result needs no incrementer. 128 products of at most 2^46
  // never reach the accumulator's range, so the early rounding gives exactly the late one.
  localparam logic [W-1:0] ROUND_HALF = W'(1) << 21;

  logic [W-1:0]      accumulator;
  logic [W-1:0]      addend;
  logic [1:0][W-1:0] accumulate_pair;

  assign addend          = first_pipe[5] ? ROUND_HALF : accumulator;
  assign accumulate_pair = compress(addend, sum_q, carry_q);

  always_ff @(posedge gclk) begin
    accumulator <= accumulate_pair[0] + accumulate_pair[1];
  end

  // Saturate
  logic [SAMPLE_BITS-1:0] saturated;

  always_comb begin
    saturated = accumulator[22 +: SAMPLE_BITS];
    if (accumulator[W-1:22+SAMPLE_BITS-1] != {(W-22-SAMPLE_BITS+1){accumulator[W-1]}}) begin
      saturated = {accumulator[W-1], {(SAMPLE_BITS-1){~accumulator[W-1]}}};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (last_pipe[6]) begin
      result <= zero_pipe[6] ? '0 : saturated;
    end
  end

endmodule
