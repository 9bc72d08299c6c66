// Coefficient interpolator
//
// The 2048 stored prototype entries are spread over four banks, so that an even and an odd
// tap always fall in different bank pairs. Each tap's prototype point is mirrored into the
// stored half, the entry's coefficient and slope are read from one bank, the slope is scaled
// by the fraction and added, and the sum is rounded to 24 bits and broadcast to the lanes.
// Half-band taps bypass the banks, and their fixed coefficient enters the broadcast register
// in the cycle an interpolated one would. SPI reads and writes of whole entries use the same
// address path in cycles without a kernel tap.
module asrc_coef
  import asrc_pkg::*;
(
  input  logic                        clk,
  input  logic                        gclk,
  input  logic                        rst_n,

  // Tap request
  input  logic                        tap_valid,
  input  logic [6:0]                  tap_index,
  input  logic [PHASE_BITS-1:0]       tap_phase,
  input  logic [FRACTION_BITS-1:0]    tap_fraction,

  // Half-band tap or bubble, numbered in pass order
  input  logic                        halfband_valid,
  input  logic                        halfband_stage,
  input  logic                        halfband_zero,

  // Entry access
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [COEF_INDEX_BITS-1:0]  access_entry,
  input  logic [SRAM_DATA_BITS-1:0]   access_wdata,
  output logic [SRAM_DATA_BITS-1:0]   access_rdata,

  output logic [COEF_BITS-1:0]        coefficient
);

  localparam int BANKS = 4;
  localparam int HALF = SRAM_DATA_BITS / 2;
  localparam int W = 50;
  localparam int DIGITS = FRACTION_BITS / 2 + 1;

  // Sign-extension constant of the Booth rows plus the rounding half of the 24-bit result
  function automatic logic [W-1:0] row_constant();
    logic [W-1:0] sum;
    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum + (W'(1) << (HALF + 2 * i));
    end
    return (W'(1) << (COEF_BITS - 1)) - sum;
  endfunction

  localparam logic [W-1:0] ROW_CONSTANT = row_constant();

  // Half-band coefficient of pass tap k: even taps newest first, then the centre
  function automatic logic [COEF_BITS-1:0] halfband_coefficient(input logic stage,
                                                               input logic [STAGE_TAP_BITS-1:0] k);
    if (!stage) begin
      if (k >= STAGE_TAP_BITS'(S1_TAPS - 1)) return HALFBAND_CENTRE;
      if (k < STAGE_TAP_BITS'(S1_SIDE)) return S1_COEFFICIENTS[S1_SIDE - 1 - int'(k)];
      return S1_COEFFICIENTS[int'(k) - S1_SIDE];
    end
    if (k >= STAGE_TAP_BITS'(S2_TAPS - 1)) return HALFBAND_CENTRE;
    if (k < STAGE_TAP_BITS'(S2_SIDE)) return S2_COEFFICIENTS[S2_SIDE - 1 - int'(k)];
    return S2_COEFFICIENTS[int'(k) - S2_SIDE];
  endfunction

  // Mirror into the stored half
  // Points from 2048 up read entry 4094 - n with fraction 1 - f, or 4095 - n when f is 0.
  // The last point (n = 4095, f > 0) lies beyond the table and gives (1 - f) h[0], so it reads
  // entry 0 and later takes h[0] as the slope and zero as the base.
  logic [11:0]                 point;
  logic [COEF_INDEX_BITS-1:0]  reflected;
  logic                        mirrored;
  logic                        fraction_zero;
  logic                        beyond;
  logic [COEF_INDEX_BITS-1:0]  entry;
  logic [FRACTION_BITS-1:0]    fraction;
  logic [1:0]                  bank;
  logic [SRAM_ADDR_BITS-1:0]   row;

  assign point         = {tap_index, tap_phase};
  assign reflected     = ~point[COEF_INDEX_BITS-1:0];
  assign mirrored      = tap_index[6];
  assign fraction_zero = tap_fraction == '0;
  assign beyond        = tap_valid && mirrored && !fraction_zero && point == 12'hfff;
  assign fraction      = mirrored ? -tap_fraction : tap_fraction;

  always_comb begin
    if (access_valid) begin
      entry = access_entry;
    end else if (beyond) begin
      entry = '0;
    end else if (mirrored) begin
      entry = reflected - {10'd0, !fraction_zero};
    end else begin
      entry = point[COEF_INDEX_BITS-1:0];
    end
  end

  assign bank = {entry[5], entry[10]};
  assign row  = {entry[9:6], entry[4:0]};

  // Address register
  logic [BANKS-1:0]           bank_enable_q;
  logic                       bank_write_q;
  logic [SRAM_ADDR_BITS-1:0]  row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q  <= 1'b0;
    end else begin
      bank_enable_q <= (tap_valid | access_valid) ? BANKS'(1) << bank : '0;
      bank_write_q  <= access_valid & access_write;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row;
  end

  // Select pipeline
  logic [2:0][1:0]                 bank_pipe;
  logic [2:0]                      beyond_pipe;
  logic [3:0][FRACTION_BITS-1:0]   fraction_pipe;

  always_ff @(posedge gclk) begin
    bank_pipe     <= {bank_pipe[1:0], bank};
    beyond_pipe   <= {beyond_pipe[1:0], beyond & ~access_valid};
    fraction_pipe <= {fraction_pipe[2:0], fraction};
  end

  // Half-band pipeline
  logic [3:0]                         halfband_pipe;
  logic [3:0]                         stage_pipe;
  logic [3:0]                         zero_pipe;
  logic [3:0][STAGE_TAP_BITS-1:0]     pass_tap_pipe;
  logic                               halfband_q;
  logic [COEF_BITS-1:0]               halfband_value_q;

  always_ff @(posedge gclk) begin
    halfband_pipe <= {halfband_pipe[2:0], halfband_valid};
    stage_pipe    <= {stage_pipe[2:0], halfband_stage};
    zero_pipe     <= {zero_pipe[2:0], halfband_zero};
    pass_tap_pipe <= {pass_tap_pipe[2:0], tap_index[STAGE_TAP_BITS-1:0]};
  end

  always_ff @(posedge gclk) begin
    halfband_q       <= halfband_pipe[3];
    halfband_value_q <= zero_pipe[3] ? '0 : halfband_coefficient(stage_pipe[3], pass_tap_pipe[3]);
  end

  // Coefficient banks
  logic [BANKS-1:0][SRAM_DATA_BITS-1:0] bank_rdata;
  logic [BANKS-1:0][SRAM_DATA_BITS-1:0] bank_out_q;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    asrc_sram u_coef_bank (
      .clk    (clk),
      .enable (bank_enable_q[b]),
      .write  (bank_write_q),
      .addr   (row_q),
      .wdata  (access_wdata),
      .wmask  ('1),
      .rdata  (bank_rdata[b])
    );
  end

  // Output registers at the bank pins
  always_ff @(posedge gclk) begin
    bank_out_q <= bank_rdata;
  end

  // Bank select
  logic [SRAM_DATA_BITS-1:0] word;
  logic [HALF-1:0]           base_q;
  logic [HALF-1:0]           slope_q;

  assign word = bank_out_q[bank_pipe[2]];

  always_ff @(posedge gclk) begin
    base_q  <= beyond_pipe[2] ? '0 : word[HALF-1:0];
    slope_q <= beyond_pipe[2] ? word[HALF-1:0] : word[SRAM_DATA_BITS-1:HALF];
  end

  assign access_rdata = {slope_q, base_q};

  // Slope times fraction
  // The fraction is unsigned, so a radix-4 Booth code of it needs one extra digit. The base,
  // the rows' sign constant and the rounding half all go into the same carry-save tree.
  logic [FRACTION_BITS+2:0]  fraction_extended;
  logic [DIGITS:0][W-1:0]    rows;

  assign fraction_extended = {2'b00, fraction_pipe[3], 1'b0};

  always_comb begin
    rows[DIGITS] = ROW_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]    digit;
      logic [HALF:0] selected;
      logic [HALF:0] signed_row;
      digit    = fraction_extended[2 * i +: 3];
      selected = '0;
      if (digit[1] ^ digit[0]) begin
        selected = {slope_q[HALF-1], slope_q};
      end else if (digit == 3'b011 || digit == 3'b100) begin
        selected = {slope_q, 1'b0};
      end
      signed_row = selected ^ {(HALF + 1){digit[2]}};
      rows[i] = W'({~signed_row[HALF], signed_row[HALF-1:0]}) << (2 * i);
      rows[DIGITS][2 * i] = digit[2];
    end
  end

  function automatic logic [1:0][W-1:0] compress(input logic [W-1:0] a, b, c);
    logic [W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[W-2:0], 1'b0}, a ^ b ^ c};
  endfunction

  logic [W-1:0]      base_row;
  logic [7:0][W-1:0] level1;
  logic [5:0][W-1:0] level2;
  logic [3:0][W-1:0] level3;
  logic [2:0][W-1:0] level4;
  logic [1:0][W-1:0] level5;

  assign base_row = W'({{(W-HALF-FRACTION_BITS){base_q[HALF-1]}}, base_q, {FRACTION_BITS{1'b0}}});

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g +: 2] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[6] = rows[9];
    level1[7] = base_row;

    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];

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

  // Round to 24 bits and broadcast
  logic [W-1:0]           total;
  logic [W-25:0]          scaled;
  logic [COEF_BITS-1:0]   saturated;

  assign total  = sum_q + carry_q;
  assign scaled = total[W-1:24];

  always_comb begin
    saturated = scaled[COEF_BITS-1:0];
    if (scaled[W-25:COEF_BITS-1] != {(W-24-COEF_BITS+1){scaled[W-25]}}) begin
      saturated = {scaled[W-25], {(COEF_BITS-1){~scaled[W-25]}}};
    end
  end

  always_ff @(posedge gclk) begin
    coefficient <= halfband_q ? halfband_value_q : saturated;
  end

endmodule
