// Akeley-ASRC core without pads
module asrc_core
  import asrc_pkg::*;
(
  input  logic       mclk,
  input  logic       reset_n,
  input  logic       in0_bclk,
  input  logic       in0_lrclk,
  input  logic       in0_sdata,
  input  logic       in1_bclk,
  input  logic       in1_lrclk,
  input  logic       in1_sdata,
  input  logic       in2_bclk,
  input  logic       in2_lrclk,
  input  logic       in2_sdata,
  input  logic       in3_bclk,
  input  logic       in3_lrclk,
  input  logic       in3_sdata,
  input  logic       house_bclk,
  input  logic       house_lrclk,
  output logic [3:0] out_sdata,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_irq,
  output logic [3:0] lock,
  input  logic       mute,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Test clock muxes
  logic [PORTS-1:0] in_bclk;
  logic             house_clk;
  logic             spi_clk;

  asrc_clock_mux u_mux_in0_bclk (.clk_func(in0_bclk), .clk_test(mclk), .test_mode(test_mode), .clk_out(in_bclk[0]));
  asrc_clock_mux u_mux_in1_bclk (.clk_func(in1_bclk), .clk_test(mclk), .test_mode(test_mode), .clk_out(in_bclk[1]));
  asrc_clock_mux u_mux_in2_bclk (.clk_func(in2_bclk), .clk_test(mclk), .test_mode(test_mode), .clk_out(in_bclk[2]));
  asrc_clock_mux u_mux_in3_bclk (.clk_func(in3_bclk), .clk_test(mclk), .test_mode(test_mode), .clk_out(in_bclk[3]));
  asrc_clock_mux u_mux_house_bclk (.clk_func(house_bclk), .clk_test(mclk), .test_mode(test_mode), .clk_out(house_clk));
  asrc_clock_mux u_mux_spi_sck (.clk_func(spi_sck), .clk_test(mclk), .test_mode(test_mode), .clk_out(spi_clk));

  // Control register outputs
  logic                          run;
  logic                          soft_mute;
  logic [PORTS-1:0]              rx_reset;
  logic                          tx_reset;
  logic                          engine_reset;
  logic [CONTEXTS-1:0]           ctx_enable;
  logic [31:0]                   lock_thr;
  logic [31:0]                   unlock_thr;
  logic [12:0]                   enable_count;
  logic [12:0]                   switch_count;
  logic [2:0][21:0]              gain_acq;
  logic [2:0][21:0]              gain_trk;
  logic [CONTEXTS-1:0][1:0]      rate_class;
  logic [PORTS-1:0][1:0]         factor;
  logic [PORTS-1:0]              factor_restart;

  // Domain resets
  logic                 mclk_rst_n;
  logic                 engine_rst_n;
  logic [PORTS-1:0]     in_rst_n;
  logic                 house_rst_n;

  asrc_reset_sync u_rst_mclk (.clk(mclk), .reset_n(reset_n), .ctrl_reset(1'b0), .test_mode(test_mode), .rst_n(mclk_rst_n));
  asrc_reset_sync u_rst_engine (.clk(mclk), .reset_n(reset_n), .ctrl_reset(engine_reset), .test_mode(test_mode), .rst_n(engine_rst_n));
  asrc_reset_sync u_rst_in0 (.clk(in_bclk[0]), .reset_n(reset_n), .ctrl_reset(rx_reset[0]), .test_mode(test_mode), .rst_n(in_rst_n[0]));
  asrc_reset_sync u_rst_in1 (.clk(in_bclk[1]), .reset_n(reset_n), .ctrl_reset(rx_reset[1]), .test_mode(test_mode), .rst_n(in_rst_n[1]));
  asrc_reset_sync u_rst_in2 (.clk(in_bclk[2]), .reset_n(reset_n), .ctrl_reset(rx_reset[2]), .test_mode(test_mode), .rst_n(in_rst_n[2]));
  asrc_reset_sync u_rst_in3 (.clk(in_bclk[3]), .reset_n(reset_n), .ctrl_reset(rx_reset[3]), .test_mode(test_mode), .rst_n(in_rst_n[3]));
  asrc_reset_sync u_rst_house (.clk(house_clk), .reset_n(reset_n), .ctrl_reset(tx_reset), .test_mode(test_mode), .rst_n(house_rst_n));

  // Timebase and phase detectors
  logic [31:0]                      timebase;
  logic [CONTEXTS-1:0]              pd_event;
  logic [CONTEXTS-1:0][31:0]        pd_timestamp;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0] pd_count;

  asrc_timebase u_timebase (.clk(mclk), .rst_n(mclk_rst_n), .timebase(timebase));

  asrc_phase_det u_pd0 (.clk(mclk), .rst_n(mclk_rst_n), .word_clk(in0_lrclk), .timebase(timebase),
                        .event_pulse(pd_event[0]), .timestamp(pd_timestamp[0]), .count(pd_count[0]));
  asrc_phase_det u_pd1 (.clk(mclk), .rst_n(mclk_rst_n), .word_clk(in1_lrclk), .timebase(timebase),
                        .event_pulse(pd_event[1]), .timestamp(pd_timestamp[1]), .count(pd_count[1]));
  asrc_phase_det u_pd2 (.clk(mclk), .rst_n(mclk_rst_n), .word_clk(in2_lrclk), .timebase(timebase),
                        .event_pulse(pd_event[2]), .timestamp(pd_timestamp[2]), .count(pd_count[2]));
  asrc_phase_det u_pd3 (.clk(mclk), .rst_n(mclk_rst_n), .word_clk(in3_lrclk), .timebase(timebase),
                        .event_pulse(pd_event[3]), .timestamp(pd_timestamp[3]), .count(pd_count[3]));
  asrc_phase_det u_pd4 (.clk(mclk), .rst_n(mclk_rst_n), .word_clk(house_lrclk), .timebase(timebase),
                        .event_pulse(pd_event[HOUSE]), .timestamp(pd_timestamp[HOUSE]), .count(pd_count[HOUSE]));

  // Mute input
  logic mute_sync;

  asrc_sync u_sync_mute (.clk(mclk), .rst_n(mclk_rst_n), .d(mute), .q(mute_sync));

  // Loop filter
  logic                             ctx_wr_valid;
  logic                             ctx_wr_ready;
  logic [2:0]                       ctx_wr_sel;
  logic [3:0]                       ctx_wr_field;
  logic [31:0]                      ctx_wr_data;
  logic [2:0]                       ctx_rd_sel;
  logic [3:0]                       ctx_rd_field;
  logic [31:0]                      ctx_rd_data;
  logic                             frame_start;
  logic [PORTS-1:0][POS_INT_BITS-1:0] pos_int;
  logic [PORTS-1:0][POS_FRAC_BITS-1:0] pos_frac;
  logic [PORTS-1:0]                 port_en;
  logic [PORTS-1:0][31:0]           ratio;
  logic [CONTEXTS-1:0]              ctx_running;
  logic [CONTEXTS-1:0]              ctx_enabled;
  logic [CONTEXTS-1:0]              ctx_track;

  asrc_loop u_loop (
    .clk          (mclk),
    .rst_n        (mclk_rst_n),
    .test_enable  (scan_en),
    .timebase     (timebase),
    .pd_event     (pd_event),
    .pd_timestamp (pd_timestamp),
    .pd_count     (pd_count),
    .lock_thr     (lock_thr),
    .unlock_thr   (unlock_thr),
    .enable_count (enable_count),
    .switch_count (switch_count),
    .gain_acq     (gain_acq),
    .gain_trk     (gain_trk),
    .rate_class   (rate_class),
    .factor       (factor),
    .restart      (factor_restart),
    .ctx_enable   (ctx_enable),
    .rx_reset     (rx_reset),
    .run          (run),
    .soft_mute    (soft_mute),
    .mute_sync    (mute_sync),
    .ctx_wr_valid (ctx_wr_valid),
    .ctx_wr_ready (ctx_wr_ready),
    .ctx_wr_sel   (ctx_wr_sel),
    .ctx_wr_field (ctx_wr_field),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_rd_sel   (ctx_rd_sel),
    .ctx_rd_field (ctx_rd_field),
    .ctx_rd_data  (ctx_rd_data),
    .frame_start  (frame_start),
    .pos_int      (pos_int),
    .pos_frac     (pos_frac),
    .port_en      (port_en),
    .ratio        (ratio),
    .ctx_running  (ctx_running),
    .ctx_enabled  (ctx_enabled),
    .ctx_track    (ctx_track)
  );

  // Lock flags
  // Each bit leaves through a register of its own, which the flow places at its pad,
  // because the loop filter can lie 2.8 mm from the south pads and the pad takes
  // 4.8 ns into the board's 10 pF.
  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      lock <= '0;
    end else begin
      lock <= ctx_track[PORTS-1:0];
    end
  end

  // Receivers
  logic [PORTS-1:0]                                 rx_valid;
  logic [PORTS-1:0][CHANNELS-1:0][SAMPLE_BITS-1:0]  rx_data;

  asrc_rx u_rx0 (.bclk(in_bclk[0]), .bclk_rst_n(in_rst_n[0]), .lrclk(in0_lrclk), .sdata(in0_sdata),
                 .clk(mclk), .rst_n(mclk_rst_n), .hold(rx_reset[0]), .frame_valid(rx_valid[0]), .frame_data(rx_data[0]));
  asrc_rx u_rx1 (.bclk(in_bclk[1]), .bclk_rst_n(in_rst_n[1]), .lrclk(in1_lrclk), .sdata(in1_sdata),
                 .clk(mclk), .rst_n(mclk_rst_n), .hold(rx_reset[1]), .frame_valid(rx_valid[1]), .frame_data(rx_data[1]));
  asrc_rx u_rx2 (.bclk(in_bclk[2]), .bclk_rst_n(in_rst_n[2]), .lrclk(in2_lrclk), .sdata(in2_sdata),
                 .clk(mclk), .rst_n(mclk_rst_n), .hold(rx_reset[2]), .frame_valid(rx_valid[2]), .frame_data(rx_data[2]));
  asrc_rx u_rx3 (.bclk(in_bclk[3]), .bclk_rst_n(in_rst_n[3]), .lrclk(in3_lrclk), .sdata(in3_sdata),
                 .clk(mclk), .rst_n(mclk_rst_n), .hold(rx_reset[3]), .frame_valid(rx_valid[3]), .frame_data(rx_data[3]));

  // Engine
  logic                               coef_req;
  logic                               coef_write;
  logic [COEF_INDEX_BITS-1:0]         coef_addr;
  logic [SRAM_DATA_BITS-1:0]          coef_wdata;
  logic                               coef_ack;
  logic [SRAM_DATA_BITS-1:0]          coef_rdata;
  logic                               overrun;
  logic [PORTS-1:0]                   dropped;
  logic                               clearing;
  logic                               computing;
  logic                               lane_clock_enable;
  logic                               coef_clock_enable;
  logic                               tap_valid;
  logic [6:0]                         tap_index;
  logic [PHASE_BITS-1:0]              tap_phase;
  logic [FRACTION_BITS-1:0]           tap_fraction;
  logic                               halfband_valid;
  logic                               halfband_stage;
  logic                               halfband_zero;
  logic                               access_valid;
  logic                               access_write;
  logic [COEF_INDEX_BITS-1:0]         access_entry;
  logic [SRAM_DATA_BITS-1:0]          access_wdata;
  logic [SRAM_DATA_BITS-1:0]          access_rdata;
  logic                               sample_enable;
  logic                               sample_write;
  logic                               sample_clear;
  logic                               sample_result;
  logic [SRAM_ADDR_BITS-1:0]          sample_addr;
  logic                               sample_half;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] sample_wdata;
  logic                               lane_tap_half;
  logic                               lane_tap_first;
  logic                               lane_tap_last;
  logic                               lane_tap_zero;
  logic                               out_write;
  logic [1:0]                         out_port;
  logic                               frame_done;
  logic [COEF_BITS-1:0]               coefficient;
  logic [LANES-1:0][SAMPLE_BITS-1:0]  lane_result;

  asrc_sched u_sched (
    .clk               (mclk),
    .rst_n             (engine_rst_n),
    .chip_rst_n        (mclk_rst_n),
    .test_enable       (scan_en),
    .frame_start       (frame_start),
    .house_event       (pd_event[HOUSE]),
    .pos_int           (pos_int),
    .pos_frac          (pos_frac),
    .port_en           (port_en),
    .factor            (factor),
    .run               (run),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .pd_event          (pd_event[PORTS-1:0]),
    .pd_count          (pd_count[PORTS-1:0]),
    .rx_reset          (rx_reset),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata),
    .overrun           (overrun),
    .dropped           (dropped),
    .clearing          (clearing),
    .computing         (computing),
    .lane_clock_enable (lane_clock_enable),
    .coef_clock_enable (coef_clock_enable),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_phase         (tap_phase),
    .tap_fraction      (tap_fraction),
    .halfband_valid    (halfband_valid),
    .halfband_stage    (halfband_stage),
    .halfband_zero     (halfband_zero),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_entry      (access_entry),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .sample_enable     (sample_enable),
    .sample_write      (sample_write),
    .sample_clear      (sample_clear),
    .sample_result     (sample_result),
    .sample_addr       (sample_addr),
    .sample_half       (sample_half),
    .sample_wdata      (sample_wdata),
    .lane_tap_half     (lane_tap_half),
    .lane_tap_first    (lane_tap_first),
    .lane_tap_last     (lane_tap_last),
    .lane_tap_zero     (lane_tap_zero),
    .out_write         (out_write),
    .out_port          (out_port),
    .frame_done        (frame_done)
  );

  logic coef_gclk;

  asrc_clock_gate u_gate_coef (.clk(mclk), .enable(coef_clock_enable), .test_enable(scan_en), .gclk(coef_gclk));

  asrc_coef u_coef (
    .clk            (mclk),
    .gclk           (coef_gclk),
    .rst_n          (engine_rst_n),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_phase      (tap_phase),
    .tap_fraction   (tap_fraction),
    .halfband_valid (halfband_valid),
    .halfband_stage (halfband_stage),
    .halfband_zero  (halfband_zero),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_entry   (access_entry),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .coefficient    (coefficient)
  );

  // Lane l holds channel l of every port
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_gclk;

    asrc_clock_gate u_gate_lane (.clk(mclk), .enable(lane_clock_enable), .test_enable(scan_en), .gclk(lane_gclk));

    asrc_lane u_lane (
      .clk           (mclk),
      .gclk          (lane_gclk),
      .rst_n         (engine_rst_n),
      .sample_enable (sample_enable),
      .sample_write  (sample_write),
      .sample_clear  (sample_clear),
      .sample_addr   (sample_addr),
      .sample_half   (sample_half),
      .sample_wdata  (sample_wdata[l]),
      .sample_result (sample_result),
      .tap_half      (lane_tap_half),
      .tap_first     (lane_tap_first),
      .tap_last      (lane_tap_last),
      .tap_zero      (lane_tap_zero),
      .coefficient   (coefficient),
      .result        (lane_result[l])
    );
  end

  // Output buffer and house port
  logic                                                  ready_toggle;
  logic                                                  ready_half;
  logic                                                  played;
  logic                                                  played_half;
  logic [1:0][PORTS-1:0][CHANNELS-1:0][SAMPLE_BITS-1:0]  out_words;

  asrc_outbuf u_outbuf (
    .clk          (mclk),
    .rst_n        (mclk_rst_n),
    .engine_rst_n (engine_rst_n),
    .write        (out_write),
    .write_port   (out_port),
    .write_words  (lane_result),
    .frame_done   (frame_done),
    .house_event  (pd_event[HOUSE]),
    .played       (played),
    .played_half  (played_half),
    .write_half   (),
    .words        (out_words),
    .ready_toggle (ready_toggle),
    .ready_half   (ready_half)
  );

  asrc_tx u_tx (
    .bclk         (house_clk),
    .rst_n        (house_rst_n),
    .lrclk        (house_lrclk),
    .words        (out_words),
    .ready_toggle (ready_toggle),
    .ready_half   (ready_half),
    .playing      (played),
    .half         (played_half),
    .sdata        (out_sdata)
  );

  // SPI port and registers
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_valid;
  logic [6:0]  rd_addr;
  logic        rd_done;
  logic [31:0] rd_data;

  asrc_spi u_spi (
    .sck       (spi_clk),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rd_done   (rd_done),
    .rd_data   (rd_data)
  );

  asrc_regs u_regs (
    .clk            (mclk),
    .rst_n          (mclk_rst_n),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_done        (rd_done),
    .rd_data        (rd_data),
    .run            (run),
    .soft_mute      (soft_mute),
    .rx_reset       (rx_reset),
    .tx_reset       (tx_reset),
    .engine_reset   (engine_reset),
    .ctx_enable     (ctx_enable),
    .lock_thr       (lock_thr),
    .unlock_thr     (unlock_thr),
    .enable_count   (enable_count),
    .switch_count   (switch_count),
    .gain_acq       (gain_acq),
    .gain_trk       (gain_trk),
    .rate_class     (rate_class),
    .factor         (factor),
    .factor_restart (factor_restart),
    .ctx_wr_valid   (ctx_wr_valid),
    .ctx_wr_ready   (ctx_wr_ready),
    .ctx_wr_sel     (ctx_wr_sel),
    .ctx_wr_field   (ctx_wr_field),
    .ctx_wr_data    (ctx_wr_data),
    .ctx_rd_sel     (ctx_rd_sel),
    .ctx_rd_field   (ctx_rd_field),
    .ctx_rd_data    (ctx_rd_data),
    .ctx_running    (ctx_running),
    .ctx_enabled    (ctx_enabled),
    .ctx_track      (ctx_track),
    .mute_sync      (mute_sync),
    .clearing       (clearing),
    .computing      (computing),
    .overrun        (overrun),
    .dropped        (dropped),
    .timebase       (timebase),
    .ratio          (ratio),
    .frame_start    (frame_start),
    .pos_int        (pos_int),
    .pos_frac       (pos_frac),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .irq            (spi_irq)
  );

endmodule
