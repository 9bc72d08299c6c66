// Shared sizes of the Akeley-ASRC core
package asrc_pkg;

  // MAC lanes: 4 (planned) or 8
  localparam int LANES = 4;

  localparam int PORTS = 4;
  localparam int CONTEXTS = 5;
  localparam int HOUSE = 4;
  localparam int CHANNELS = 4;

  localparam int SAMPLE_BITS = 24;
  localparam int COEF_BITS = 24;
  localparam int ACC_BITS = 56;
  localparam int TAPS = 128;

  // Sample ring and SRAM words
  localparam int RING_BITS = 8;
  localparam int SRAM_ADDR_BITS = 9;
  localparam int SRAM_DATA_BITS = 64;
  localparam int COEF_INDEX_BITS = 11;

  // Loop filter state
  localparam int T_BITS = 56;
  localparam int P_BITS = 60;
  localparam int D_BITS = 56;
  localparam int Q_BITS = 40;
  localparam int ERROR_BITS = 40;
  localparam int COUNT_BITS = 16;

  // Position handed to the engine
  localparam int PHASE_BITS = 5;
  localparam int FRACTION_BITS = 16;
  localparam int POS_FRAC_BITS = PHASE_BITS + FRACTION_BITS;
  localparam int POS_INT_BITS = COUNT_BITS;

  // Half-band stages S1 (23 taps) and S2 (87 taps)
  // Side coefficients at distances 1, 3, 5, ... from the centre, whose own value is 2^21.
  localparam int S1_SIDE = 6;
  localparam int S2_SIDE = 22;
  localparam int S1_TAPS = 2 * S1_SIDE + 1;
  localparam int S2_TAPS = 2 * S2_SIDE + 1;
  localparam int STAGE_TAP_BITS = 6;

  localparam logic signed [COEF_BITS-1:0] HALFBAND_CENTRE = 24'sd2097152;

  localparam logic signed [COEF_BITS-1:0] S1_COEFFICIENTS [S1_SIDE] = '{
    24'sd1293238, -24'sd333048, 24'sd117085, -24'sd35519, 24'sd7701, -24'sd881
  };

  localparam logic signed [COEF_BITS-1:0] S2_COEFFICIENTS [S2_SIDE] = '{
    24'sd1332415, -24'sd437058, 24'sd253924, -24'sd172773, 24'sd125902, -24'sd94876,
    24'sd72661, -24'sd55962, 24'sd43061, -24'sd32927, 24'sd24930, -24'sd18612,
    24'sd13666, -24'sd9822, 24'sd6893, -24'sd4690, 24'sd3087, -24'sd1938,
    24'sd1157, -24'sd635, 24'sd319, -24'sd146
  };

  // Most outputs of a stage in one house frame
  localparam int S1_OUTPUTS = 3;
  localparam int S2_OUTPUTS = 2;

endpackage
