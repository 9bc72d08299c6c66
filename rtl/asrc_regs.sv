// Control and status registers
//
// SPI requests arrive as one-cycle pulses with held address and data, which are copied
// here before use. Plain registers change in the following cycle, context writes wait for
// the loop to take them between events, and COEF_HI accesses go to the engine while RUN is
// 0 and are refused otherwise. Reads answer a fixed three cycles after the request, or at
// the engine's acknowledge for a COEF_HI fetch, at most 11 cycles after the request.
module asrc_regs
  import asrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           wr_valid,
  input  logic [6:0]                     wr_addr,
  input  logic [31:0]                    wr_data,
  input  logic                           rd_valid,
  input  logic [6:0]                     rd_addr,
  output logic                           rd_done,
  output logic [31:0]                    rd_data,

  output logic                           run,
  output logic                           soft_mute,
  output logic [PORTS-1:0]               rx_reset,
  output logic                           tx_reset,
  output logic                           engine_reset,
  output logic [CONTEXTS-1:0]            ctx_enable,
  output logic [31:0]                    lock_thr,
  output logic [31:0]                    unlock_thr,
  output logic [12:0]                    enable_count,
  output logic [12:0]                    switch_count,
  output logic [2:0][21:0]               gain_acq,
  output logic [2:0][21:0]               gain_trk,
  output logic [CONTEXTS-1:0][1:0]       rate_class,
  output logic [PORTS-1:0][1:0]          factor,
  output logic [PORTS-1:0]               factor_restart,

  output logic                           ctx_wr_valid,
  input  logic                           ctx_wr_ready,
  output logic [2:0]                     ctx_wr_sel,
  output logic [3:0]                     ctx_wr_field,
  output logic [31:0]                    ctx_wr_data,
  output logic [2:0]                     ctx_rd_sel,
  output logic [3:0]                     ctx_rd_field,
  input  logic [31:0]                    ctx_rd_data,

  input  logic [CONTEXTS-1:0]            ctx_running,
  input  logic [CONTEXTS-1:0]            ctx_enabled,
  input  logic [CONTEXTS-1:0]            ctx_track,
  input  logic                           mute_sync,
  input  logic                           clearing,
  input  logic                           computing,
  input  logic                           overrun,
  input  logic [PORTS-1:0]               dropped,
  input  logic [31:0]                    timebase,
  input  logic [PORTS-1:0][31:0]         ratio,
  input  logic                           frame_start,
  input  logic [PORTS-1:0][15:0]         pos_int,
  input  logic [PORTS-1:0][20:0]         pos_frac,

  output logic                           coef_req,
  output logic                           coef_write,
  output logic [COEF_INDEX_BITS-1:0]     coef_addr,
  output logic [SRAM_DATA_BITS-1:0]      coef_wdata,
  input  logic                           coef_ack,
  input  logic [SRAM_DATA_BITS-1:0]      coef_rdata,

  output logic                           irq
);

  // Register map
  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS   = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE   = 7'h04;
  localparam logic [6:0] ADDR_OVERRUN      = 7'h05;
  localparam logic [6:0] ADDR_DROP         = 7'h06;
  localparam logic [6:0] ADDR_TIMEBASE     = 7'h07;
  localparam logic [6:0] ADDR_LOCK_THR     = 7'h08;
  localparam logic [6:0] ADDR_UNLOCK_THR   = 7'h09;
  localparam logic [6:0] ADDR_ENABLE_COUNT = 7'h0A;
  localparam logic [6:0] ADDR_SWITCH_COUNT = 7'h0B;
  localparam logic [6:0] ADDR_GAIN_ACQ     = 7'h0C;
  localparam logic [6:0] ADDR_GAIN_TRK     = 7'h0F;
  localparam logic [6:0] ADDR_RATE_CLASS   = 7'h12;
  localparam logic [6:0] ADDR_COEF_ADDR    = 7'h14;
  localparam logic [6:0] ADDR_COEF_LO      = 7'h15;
  localparam logic [6:0] ADDR_COEF_HI      = 7'h16;
  localparam logic [6:0] ADDR_RATIO        = 7'h18;
  localparam logic [6:0] ADDR_POSITION     = 7'h20;
  localparam logic [6:0] ADDR_CONTEXT      = 7'h30;

  localparam logic [31:0] CHIP_ID = 32'h4153_5243;

  // Default gains (shift and mantissa), 50 Hz for acquisition and 2 Hz for tracking
  localparam logic [21:0] ACQ_K1 = 22'h15_A0D9;
  localparam logic [21:0] ACQ_K2 = 22'h1C_86C1;
  localparam logic [21:0] ACQ_K3 = 22'h25_9685;
  localparam logic [21:0] TRK_K1 = 22'h1A_CDE3;
  localparam logic [21:0] TRK_K2 = 22'h26_DCC8;
  localparam logic [21:0] TRK_K3 = 22'h33_9DD5;

  localparam int IRQ_BITS = 8;

  // Request capture
  // The SPI address and data are held on the SCK side. They are copied once, so that
  // nothing else in MCLK reads them directly.
  logic        write_go;
  logic [6:0]  write_addr;
  logic [31:0] write_word;
  logic        read_go;
  logic [6:0]  read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_go   <= 1'b0;
      write_addr <= '0;
      write_word <= '0;
      read_go    <= 1'b0;
      read_addr  <= '0;
    end else begin
      write_go <= wr_valid;
      read_go  <= rd_valid;
      if (wr_valid) begin
        write_addr <= wr_addr;
        write_word <= wr_data;
      end
      if (rd_valid) begin
        read_addr <= rd_addr;
      end
    end
  end

  // Write decode
  logic write_context;
  logic coef_write_start;
  logic coef_read_start;
  logic coef_refused;

  assign write_context    = write_go && write_addr >= ADDR_CONTEXT && write_addr[3:0] <= 4'd11;
  // The banks belong to the engine while it runs, is held in reset or still computes a frame
  // taken with RUN at 1
  logic coef_busy;

  assign coef_busy        = run || engine_reset || computing;
  assign coef_write_start = write_go && write_addr == ADDR_COEF_HI && !coef_busy;
  assign coef_read_start  = read_go && read_addr == ADDR_COEF_HI && !coef_busy;
  assign coef_refused     = coef_busy && ((write_go && write_addr == ADDR_COEF_HI) ||
                                          (read_go && read_addr == ADDR_COEF_HI));

  // Control and loop settings
  logic [IRQ_BITS-1:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      soft_mute    <= 1'b0;
      rx_reset     <= '0;
      tx_reset     <= 1'b0;
      engine_reset <= 1'b0;
      ctx_enable   <= '1;
      irq_enable   <= '0;
      lock_thr     <= 32'h0800_0000;
      unlock_thr   <= 32'h4000_0000;
      enable_count <= 13'd64;
      switch_count <= 13'd4096;
      gain_acq     <= {ACQ_K3, ACQ_K2, ACQ_K1};
      gain_trk     <= {TRK_K3, TRK_K2, TRK_K1};
      rate_class   <= '0;
    end else if (write_go) begin
      case (write_addr)
        ADDR_CONTROL: begin
          run          <= write_word[0];
          soft_mute    <= write_word[1];
          rx_reset     <= write_word[5:2];
          tx_reset     <= write_word[6];
          engine_reset <= write_word[7];
          ctx_enable   <= write_word[12:8];
        end
        ADDR_IRQ_ENABLE:   irq_enable   <= write_word[IRQ_BITS-1:0];
        ADDR_LOCK_THR:     lock_thr     <= write_word;
        ADDR_UNLOCK_THR:   unlock_thr   <= write_word;
        ADDR_ENABLE_COUNT: enable_count <= write_word[12:0];
        ADDR_SWITCH_COUNT: switch_count <= write_word[12:0];
        ADDR_GAIN_ACQ:     gain_acq[0]  <= write_word[21:0];
        ADDR_GAIN_ACQ + 1: gain_acq[1]  <= write_word[21:0];
        ADDR_GAIN_ACQ + 2: gain_acq[2]  <= write_word[21:0];
        ADDR_GAIN_TRK:     gain_trk[0]  <= write_word[21:0];
        ADDR_GAIN_TRK + 1: gain_trk[1]  <= write_word[21:0];
        ADDR_GAIN_TRK + 2: gain_trk[2]  <= write_word[21:0];
        ADDR_RATE_CLASS:   rate_class   <= write_word[2*CONTEXTS-1:0];
        default: ;
      endcase
    end
  end

  // Decimation factors
  // f = r_p - r_h when the port's class is above the house's, with code 3 taken as class 2.
  // A write that changes a port's f restarts its loop context.
  function automatic logic [PORTS-1:0][1:0] factors(input logic [CONTEXTS-1:0][1:0] classes);
    logic [1:0] house;
    logic [1:0] port;
    house = (classes[HOUSE] == 2'd3) ? 2'd2 : classes[HOUSE];
    for (int p = 0; p < PORTS; p++) begin
      port       = (classes[p] == 2'd3) ? 2'd2 : classes[p];
      factors[p] = (port > house) ? port - house : 2'd0;
    end
  endfunction

  logic [PORTS-1:0][1:0] written_factor;

  assign factor         = factors(rate_class);
  assign written_factor = factors(write_word[2*CONTEXTS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_restart <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        factor_restart[p] <= write_go && write_addr == ADDR_RATE_CLASS
                             && written_factor[p] != factor[p];
      end
    end
  end

  // Context writes
  // The request is held until the loop takes it, which it does between events.
  assign ctx_wr_sel   = write_addr[6:4] - 3'd3;
  assign ctx_wr_field = write_addr[3:0];
  assign ctx_wr_data  = write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_valid <= 1'b0;
    end else if (write_context) begin
      ctx_wr_valid <= 1'b1;
    end else if (ctx_wr_ready) begin
      ctx_wr_valid <= 1'b0;
    end
  end

  // Coefficient access
  // coef_req stays high until coef_ack, and COEF_ADDR steps after each completed access. The
  // access is done within 11 cycles, long before the next SPI write can change the data.
  logic [31:0] coef_lo;

  assign coef_wdata = {write_word, coef_lo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req   <= 1'b0;
      coef_write <= 1'b0;
      coef_addr  <= '0;
      coef_lo    <= '0;
    end else begin
      if (write_go && write_addr == ADDR_COEF_ADDR) begin
        coef_addr <= write_word[COEF_INDEX_BITS-1:0];
      end
      if (write_go && write_addr == ADDR_COEF_LO) begin
        coef_lo <= write_word;
      end
      if (coef_write_start || coef_read_start) begin
        coef_req   <= 1'b1;
        coef_write <= coef_write_start;
      end
      if (coef_req && coef_ack) begin
        coef_req  <= 1'b0;
        coef_addr <= coef_addr + 1'b1;
        if (!coef_write) begin
          coef_lo <= coef_rdata[31:0];
        end
      end
    end
  end

  // Read timing
  // Context fields come from the loop, which gets two cycles to answer.
  logic [1:0] read_delay;
  logic       coef_fetched;

  assign ctx_rd_sel   = read_addr[6:4] - 3'd3;
  assign ctx_rd_field = read_addr[3:0];
  assign coef_fetched = coef_req && coef_ack && !coef_write;
  assign rd_done      = read_delay[1] | coef_fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], read_go & ~coef_read_start};
    end
  end

  // Interrupts
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_set;
  logic [IRQ_BITS-1:0]  irq_clear;
  logic [CONTEXTS-1:0]  track_seen;

  assign irq_set   = {coef_refused, |dropped, overrun, ctx_track ^ track_seen};
  assign irq_clear = (write_go && write_addr == ADDR_IRQ_STATUS) ? write_word[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_seen <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      track_seen <= ctx_track;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Event counters
  logic [15:0] overrun_count;
  logic [15:0] drop_count;
  logic [2:0]  drop_step;

  // Ports can lose a frame in the same cycle, and each loss counts
  always_comb begin
    drop_step = '0;
    for (int p = 0; p < PORTS; p++) drop_step += 3'(dropped[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
      drop_count    <= '0;
    end else begin
      if (overrun && overrun_count != '1) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (drop_count > 16'hFFFF - 16'(drop_step)) begin
        drop_count <= '1;
      end else begin
        drop_count <= drop_count + 16'(drop_step);
      end
    end
  end

  // Positions of the latest house event
  logic [PORTS-1:0][28:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (frame_start) begin
      for (int p = 0; p < PORTS; p++) begin
        position[p] <= {pos_int[p][7:0], pos_frac[p]};
      end
    end
  end

  // Read data
  always_comb begin
    rd_data = '0;
    if (read_addr >= ADDR_CONTEXT) begin
      rd_data = ctx_rd_data;
    end else begin
      case (read_addr)
        ADDR_ID:           rd_data = CHIP_ID;
        ADDR_CONTROL:      rd_data = 32'({ctx_enable, engine_reset, tx_reset, rx_reset,
                                          soft_mute, run});
        ADDR_STATUS:       rd_data = 32'({clearing, mute_sync, ctx_running, ctx_track,
                                          ctx_enabled});
        ADDR_IRQ_STATUS:   rd_data = 32'(irq_status);
        ADDR_IRQ_ENABLE:   rd_data = 32'(irq_enable);
        ADDR_OVERRUN:      rd_data = 32'(overrun_count);
        ADDR_DROP:         rd_data = 32'(drop_count);
        ADDR_TIMEBASE:     rd_data = timebase;
        ADDR_LOCK_THR:     rd_data = lock_thr;
        ADDR_UNLOCK_THR:   rd_data = unlock_thr;
        ADDR_ENABLE_COUNT: rd_data = 32'(enable_count);
        ADDR_SWITCH_COUNT: rd_data = 32'(switch_count);
        ADDR_GAIN_ACQ:     rd_data = 32'(gain_acq[0]);
        ADDR_GAIN_ACQ + 1: rd_data = 32'(gain_acq[1]);
        ADDR_GAIN_ACQ + 2: rd_data = 32'(gain_acq[2]);
        ADDR_GAIN_TRK:     rd_data = 32'(gain_trk[0]);
        ADDR_GAIN_TRK + 1: rd_data = 32'(gain_trk[1]);
        ADDR_GAIN_TRK + 2: rd_data = 32'(gain_trk[2]);
        ADDR_RATE_CLASS:   rd_data = 32'(rate_class);
        ADDR_COEF_ADDR:    rd_data = 32'(coef_addr);
        ADDR_COEF_LO:      rd_data = coef_lo;
        ADDR_COEF_HI:      rd_data = coef_fetched ? coef_rdata[63:32] : '0;
        ADDR_RATIO:        rd_data = ratio[0];
        ADDR_RATIO + 1:    rd_data = ratio[1];
        ADDR_RATIO + 2:    rd_data = ratio[2];
        ADDR_RATIO + 3:    rd_data = ratio[3];
        ADDR_POSITION:     rd_data = 32'(position[0]);
        ADDR_POSITION + 1: rd_data = 32'(position[1]);
        ADDR_POSITION + 2: rd_data = 32'(position[2]);
        ADDR_POSITION + 3: rd_data = 32'(position[3]);
        default: ;
      endcase
    end
  end

endmodule
