// Engine scheduler
//
// On each house event the scheduler latches the four port positions and decimation factors,
// runs the half-band passes of the decimated ports and then issues the kernel one tap per
// cycle, ports 0 to 3 back to back, 128 taps each. A tap goes to the interpolator first and
// to the lanes' sample banks three cycles later. Received frames, half-band results and bank
// clears are written in cycles without a sample read, and SPI coefficient accesses are served
// in any cycle that issues no kernel tap, since half-band taps leave the coefficient banks free.
module asrc_sched
  import asrc_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             chip_rst_n,
  input  logic                                             test_enable,

  // House event from the loop
  input  logic                                             frame_start,
  input  logic                                             house_event,
  input  logic [PORTS-1:0][POS_INT_BITS-1:0]               pos_int,
  input  logic [PORTS-1:0][POS_FRAC_BITS-1:0]              pos_frac,
  input  logic [PORTS-1:0]                                 port_en,
  input  logic [PORTS-1:0][1:0]                            factor,
  input  logic                                             run,

  // Received frames
  input  logic [PORTS-1:0]                                 rx_valid,
  input  logic [PORTS-1:0][CHANNELS-1:0][SAMPLE_BITS-1:0]  rx_data,
  input  logic [PORTS-1:0]                                 pd_event,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]                 pd_count,
  input  logic [PORTS-1:0]                                 rx_reset,

  // Coefficient access from the registers
  input  logic                                             coef_req,
  input  logic                                             coef_write,
  input  logic [COEF_INDEX_BITS-1:0]                       coef_addr,
  input  logic [SRAM_DATA_BITS-1:0]                        coef_wdata,
  output logic                                             coef_ack,
  output logic [SRAM_DATA_BITS-1:0]                        coef_rdata,

  // Status
  output logic                                             overrun,
  output logic [PORTS-1:0]                                 dropped,
  output logic                                             clearing,
  output logic                                             computing,

  // Datapath clock enables
  output logic                                             lane_clock_enable,
  output logic                                             coef_clock_enable,

  // Interpolator
  output logic                                             tap_valid,
  output logic [6:0]                                       tap_index,
  output logic [PHASE_BITS-1:0]                            tap_phase,
  output logic [FRACTION_BITS-1:0]                         tap_fraction,
  output logic                                             halfband_valid,
  output logic                                             halfband_stage,
  output logic                                             halfband_zero,
  output logic                                             access_valid,
  output logic                                             access_write,
  output logic [COEF_INDEX_BITS-1:0]                       access_entry,
  output logic [SRAM_DATA_BITS-1:0]                        access_wdata,
  input  logic [SRAM_DATA_BITS-1:0]                        access_rdata,

  // Lanes
  output logic                                             sample_enable,
  output logic                                             sample_write,
  output logic                                             sample_clear,
  output logic                                             sample_result,
  output logic [SRAM_ADDR_BITS-1:0]                        sample_addr,
  output logic                                             sample_half,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0]             sample_wdata,
  output logic                                             lane_tap_half,
  output logic                                             lane_tap_first,
  output logic                                             lane_tap_last,
  output logic                                             lane_tap_zero,

  // Output buffer
  output logic                                             out_write,
  output logic [1:0]                                       out_port,
  output logic                                             frame_done
);

  localparam int LAST_TAP = TAPS - 1;

  // Stage of the tap pipeline at which each action happens, counted from the tap register
  localparam int SAMPLE_STAGE = 3;
  localparam int WRITE_STAGE = 11;
  localparam int DONE_STAGE = 12;

  // Access latency from the access register to the bank select register
  localparam int ACCESS_STAGES = 4;

  // A half-band result is in the lanes' result registers early enough for a write issued
  // this many cycles after its pass's last tap.
  localparam int RESULT_DELAY = 8;

  // Region that S1 feeds at f = 2, which is S2's region
  localparam logic [7:0]  FEED_BASE = 8'd134;
  localparam logic [7:0]  FEED_SIZE = 8'd90;
  localparam logic [15:0] FEED_MASK = 16'h7FFF;

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    FRAMES,
    PASS_SETUP,
    PASS_START,
    PASS_TAPS,
    PASS_WAIT,
    KERNEL_SETUP,
    TAPS_OUT,
    DRAIN
  } state_t;

  // Region layout by factor
  function automatic logic [7:0] ring_size(input logic [1:0] f);
    return (f == 2'd1) ? 8'd162 : 8'd134;
  endfunction

  // Region that the frames of a decimated port go to, S2's at f = 1 and S1's at f = 2
  function automatic logic [7:0] input_base(input logic [1:0] f);
    return (f == 2'd1) ? 8'd162 : 8'd224;
  endfunction

  function automatic logic [7:0] input_size(input logic [1:0] f);
    return (f == 2'd1) ? 8'd94 : 8'd32;
  endfunction

  // Index spaces: 16 bits at the port rate, one bit less after each halving
  function automatic logic [15:0] ring_mask(input logic [1:0] f);
    return (f == 2'd1) ? 16'h7FFF : 16'h3FFF;
  endfunction

  function automatic logic [7:0] step_back(input logic [7:0] slot, input logic [7:0] amount,
                                           input logic [7:0] size);
    logic [8:0] difference;
    difference = {1'b0, slot} - {1'b0, amount};
    return difference[8] ? difference[7:0] + size : difference[7:0];
  endfunction

  function automatic logic [7:0] step_next(input logic [7:0] slot, input logic [7:0] size);
    return (slot == size - 8'd1) ? 8'd0 : slot + 8'd1;
  endfunction

  function automatic logic [7:0] step_on(input logic [7:0] slot, input logic [7:0] amount,
                                         input logic [7:0] size);
    logic [7:0] sum;
    sum = slot + amount;
    return (sum >= size) ? sum - size : sum;
  endfunction

  state_t state;
  logic   mac;
  logic   access_busy;
  logic   done_pulse;
  logic   hold;

  // Port positions and factors
  logic [PORTS-1:0][POS_INT_BITS-1:0]   base;
  logic [PORTS-1:0][PHASE_BITS-1:0]     phase;
  logic [PORTS-1:0][FRACTION_BITS-1:0]  fraction;
  logic [PORTS-1:0]                     enabled;
  logic [PORTS-1:0][1:0]                port_factor;
  logic                                 decimating;
  logic [PORTS-1:0]                     changed;
  logic                                 accept;

  assign accept = frame_start && state == IDLE;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      changed[p] = factor[p] != port_factor[p];
    end
  end

  // The newest sample a kernel uses lies 64 past the port position.
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int p = 0; p < PORTS; p++) begin
        base[p]     <= pos_int[p] + POS_INT_BITS'(64);
        phase[p]    <= pos_frac[p][POS_FRAC_BITS-1:FRACTION_BITS];
        fraction[p] <= pos_frac[p][FRACTION_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled    <= '0;
      mac        <= 1'b0;
      overrun    <= 1'b0;
      decimating <= 1'b0;
    end else begin
      if (accept) begin
        enabled    <= port_en;
        mac        <= run & ~clearing;
        decimating <= factor != '0;
      end
      overrun <= frame_start && state != IDLE;
    end
  end

  // A frame taken with RUN at 1 issues kernel taps until it is done, which the registers
  // refuse coefficient access for.
  assign computing = state != IDLE && mac;

  // The factors follow the chip reset alone. The engine reset clears every bank and leaves
  // the regions fresh, so the factors it finds are no change that would hold the outputs.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      port_factor <= '0;
    end else if (accept) begin
      port_factor <= factor;
    end
  end

  // Region state
  // Slots count from each region's base. A fresh region takes its next write at slot 0.
  logic [PORTS-1:0][7:0]             ring_slot;
  logic [PORTS-1:0][15:0]            ring_newest;
  logic [PORTS-1:0]                  ring_fresh;
  logic [PORTS-1:0][6:0]             input_slot;
  logic [PORTS-1:0][15:0]            input_newest;
  logic [PORTS-1:0]                  input_fresh;
  logic [PORTS-1:0][6:0]             feed_slot;
  logic [PORTS-1:0][15:0]            feed_newest;
  logic [PORTS-1:0]                  feed_fresh;
  logic [PORTS-1:0][15:0]            first_progress;
  logic [PORTS-1:0][15:0]            feed_progress;
  logic [PORTS-1:0][8:0]             fill_left;

  // Input region as it stood after the waiting frames were written
  logic [PORTS-1:0][6:0]             snap_slot;
  logic [PORTS-1:0][15:0]            snap_newest;
  logic [PORTS-1:0]                  snap_fresh;

  // Frame sequencer
  // A frame without MAC work (RUN low, banks clearing) still writes one zero result per port,
  // so the output buffer half is passed on at every house event.
  logic [1:0]                        port_count;
  logic [6:0]                        tap_count;
  logic                              final_tap;
  logic [PORTS-1:0]                  skip;
  logic                              kernel_skip;
  logic                              result_busy;
  logic                              frames_done;
  logic                              frame_update;

  // Pass state
  logic                              pass_stage;
  logic [1:0]                        pass_left;
  logic [15:0]                       pass_newest;
  logic [2:0]                        pass_depth;
  logic [6:0]                        pass_source_slot;
  logic                              pass_first;
  logic [7:0]                        pass_slot;
  logic [7:0]                        tap_slot;
  logic [7:0]                        centre_slot;

  // Pass geometry of the current port and stage
  logic [1:0]                        pass_factor;
  logic                              first_stage;
  logic [7:0]                        pass_base;
  logic [7:0]                        pass_size;
  logic [7:0]                        centre_distance;
  logic [6:0]                        pass_last_tap;
  logic                              pass_last;

  assign pass_factor     = port_factor[port_count];
  assign first_stage     = !pass_stage || pass_factor == 2'd1;
  assign pass_base       = first_stage ? input_base(pass_factor) : FEED_BASE;
  assign pass_size       = first_stage ? input_size(pass_factor) : FEED_SIZE;
  assign centre_distance = pass_stage ? 8'(2 * S2_SIDE - 1) : 8'(2 * S1_SIDE - 1);
  assign pass_last_tap   = pass_stage ? 7'(S2_TAPS - 1) : 7'(S1_TAPS - 1);
  assign pass_last       = tap_count == pass_last_tap;

  // Outputs due at this port and stage
  // The port's first stage reads the snapshot, and S2 at f = 2 the region that S1 has just fed.
  // The regions of a port without the stage stay fresh, as do all while the banks are cleared.
  logic        has_stage;
  logic [6:0]  source_slot;
  logic [15:0] source_newest;
  logic        source_fresh;
  logic [15:0] progress;
  logic        narrow;
  logic [15:0] backlog;
  logic        ahead;
  logic [14:0] distance;
  logic [2:0]  limit;
  logic        capped;
  logic [1:0]  due;
  logic [15:0] due_first;
  logic [2:0]  due_depth;
  logic [15:0] due_mask;
  logic        due_run;

  always_comb begin
    has_stage     = pass_stage || pass_factor == 2'd2;
    source_slot   = first_stage ? snap_slot[port_count] : feed_slot[port_count];
    source_newest = first_stage ? snap_newest[port_count] : feed_newest[port_count];
    source_fresh  = first_stage ? snap_fresh[port_count] : feed_fresh[port_count];
    progress      = first_stage ? first_progress[port_count] : feed_progress[port_count];
    narrow        = !first_stage;
    due_mask      = narrow ? FEED_MASK : 16'hFFFF;
    limit         = pass_stage ? 3'(2 * S2_OUTPUTS) : 3'(2 * S1_OUTPUTS);

    backlog  = source_newest - progress;
    ahead    = narrow ? backlog[14] : backlog[15];
    distance = narrow ? {1'b0, backlog[13:0]} : backlog[14:0];
    capped   = distance >= 15'(limit);

    if (ahead) begin
      due = 2'd0;
    end else if (capped) begin
      due = pass_stage ? 2'(S2_OUTPUTS) : 2'(S1_OUTPUTS);
    end else begin
      due = distance[2:1] + 2'd1;
    end

    if (capped) begin
      due_first = ({source_newest[15:1], 1'b0} - 16'(limit) + 16'd2) & due_mask;
      due_depth = {1'b0, source_newest[0]} + limit - 3'd2;
    end else begin
      due_first = progress;
      due_depth = distance[2:0];
    end

    due_run = has_stage && !source_fresh && due != 2'd0;
  end

  // Result of the last pass, written RESULT_DELAY cycles after its last tap
  logic [RESULT_DELAY-1:0]  result_timer;
  logic [1:0]               result_port;
  logic                     result_stage;
  logic [15:0]              result_index;
  logic [7:0]               result_slot;
  logic [7:0]               result_address;
  logic [1:0]               result_factor;
  logic [7:0]               output_slot;
  logic [7:0]               output_base;
  logic [7:0]               output_size;
  logic                     output_fresh;

  assign hold = result_timer[RESULT_DELAY-1];

  always_comb begin
    if (pass_stage) begin
      output_base  = 8'd0;
      output_size  = ring_size(pass_factor);
      output_fresh = ring_fresh[port_count];
      output_slot  = ring_slot[port_count];
    end else begin
      output_base  = FEED_BASE;
      output_size  = FEED_SIZE;
      output_fresh = feed_fresh[port_count];
      output_slot  = 8'(feed_slot[port_count]);
    end
  end

  // Kernel setup, one port a cycle in two steps
  logic [2:0]             setup_step;
  logic [1:0]             setup_port;
  logic [15:0]            ring_depth;
  logic [5:0]             kernel_depth;
  logic                   kernel_far;
  logic [PORTS-1:0][7:0]  kernel_slot;
  logic [PORTS-1:0]       kernel_ok;
  logic [7:0]             kernel_tap_slot;
  logic [7:0]             kernel_next_slot;

  assign setup_port = setup_step[1:0];
  assign ring_depth = (ring_newest[setup_port] - base[setup_port]) & ring_mask(port_factor[setup_port]);

  always_ff @(posedge clk) begin
    if (state == KERNEL_SETUP) begin
      kernel_depth <= ring_depth[5:0];
      kernel_far   <= ring_depth > 16'(ring_size(port_factor[setup_port]) - 8'd128);
      if (setup_step != '0) begin
        kernel_slot[setup_port - 2'd1] <= step_back(ring_slot[setup_port - 2'd1], 8'(kernel_depth),
                                                    ring_size(port_factor[setup_port - 2'd1]));
        kernel_ok[setup_port - 2'd1]   <= !kernel_far && !ring_fresh[setup_port - 2'd1];
      end
    end
  end

  // Kernel of a port with no history gives zero words without taps
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      skip[p] = !mac || fill_left[p] != '0 || (port_factor[p] != 2'd0 && !kernel_ok[p]);
    end
  end

  assign kernel_skip      = skip[port_count];
  assign final_tap        = port_count == 2'(PORTS - 1) && (kernel_skip || tap_count == 7'(LAST_TAP));
  assign kernel_next_slot = (tap_count == '0) ? kernel_slot[port_count]
                            : step_back(kernel_tap_slot, 8'd1, ring_size(port_factor[port_count]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      port_count       <= '0;
      tap_count        <= '0;
      setup_step       <= '0;
      pass_stage       <= 1'b0;
      pass_left        <= '0;
      pass_first       <= 1'b0;
      pass_newest      <= '0;
      pass_depth       <= '0;
      pass_source_slot <= '0;
      pass_slot        <= '0;
      tap_slot         <= '0;
      result_timer     <= '0;
      result_port      <= '0;
      result_stage     <= 1'b0;
      result_factor    <= '0;
      result_index     <= '0;
      result_slot      <= '0;
      result_address   <= '0;
    end else begin
      result_timer <= {result_timer[RESULT_DELAY-2:0], state == PASS_TAPS && !hold && pass_last};

      case (state)
        IDLE: begin
          if (accept) begin
            state <= access_busy ? WAIT : (factor != '0) ? FRAMES : TAPS_OUT;
          end
        end
        WAIT: begin
          if (!access_busy) begin
            state <= decimating ? FRAMES : TAPS_OUT;
          end
        end
        FRAMES: begin
          if (frames_done) begin
            state      <= PASS_SETUP;
            pass_stage <= 1'b0;
          end
        end
        // A result write comes 8 cycles after a pass's last tap, which always falls on a later
        // pass's taps or on the wait, so only those two states see a hold.
        PASS_SETUP: begin
          if (due_run) begin
            state            <= PASS_START;
            pass_left        <= due;
            pass_newest      <= due_first;
            pass_depth       <= due_depth;
            pass_source_slot <= source_slot;
            pass_first       <= 1'b1;
          end else begin
            port_count <= port_count + 2'd1;
            if (port_count == 2'(PORTS - 1)) begin
              state <= PASS_WAIT;
            end
          end
        end
        PASS_START: begin
          state      <= PASS_TAPS;
          tap_count  <= '0;
          pass_first <= 1'b0;
          if (pass_first) begin
            pass_slot <= step_back(8'(pass_source_slot), 8'(pass_depth), pass_size);
            tap_slot  <= step_back(8'(pass_source_slot), 8'(pass_depth), pass_size);
          end else begin
            pass_slot <= step_on(pass_slot, 8'd2, pass_size);
            tap_slot  <= step_on(pass_slot, 8'd2, pass_size);
          end
        end
        PASS_TAPS: begin
          if (!hold) begin
            tap_count <= tap_count + 7'd1;
            tap_slot  <= step_back(tap_slot, 8'd2, pass_size);
            if (pass_last) begin
              result_port    <= port_count;
              result_stage   <= pass_stage;
              result_factor  <= pass_factor;
              result_index   <= {1'b0, pass_newest[15:1]};
              result_slot    <= output_fresh ? 8'd0 : step_next(output_slot, output_size);
              result_address <= output_base + (output_fresh ? 8'd0 : step_next(output_slot, output_size));
              pass_left      <= pass_left - 2'd1;
              pass_newest    <= (pass_newest + 16'd2) & due_mask;
              if (pass_left != 2'd1) begin
                state <= PASS_START;
              end else begin
                state      <= (port_count == 2'(PORTS - 1)) ? PASS_WAIT : PASS_SETUP;
                port_count <= port_count + 2'd1;
              end
            end
          end
        end
        PASS_WAIT: begin
          if (!result_busy) begin
            if (!pass_stage) begin
              state      <= PASS_SETUP;
              pass_stage <= 1'b1;
            end else begin
              state      <= KERNEL_SETUP;
              setup_step <= '0;
            end
          end
        end
        KERNEL_SETUP: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'(PORTS)) begin
            state     <= TAPS_OUT;
            tap_count <= '0;
          end
        end
        TAPS_OUT: begin
          if (kernel_skip || tap_count == 7'(LAST_TAP)) begin
            tap_count  <= '0;
            port_count <= port_count + 2'd1;
          end else begin
            tap_count <= tap_count + 7'd1;
          end
          if (final_tap) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (done_pulse) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    centre_slot <= step_back(pass_slot, centre_distance, pass_size);
    if (state == TAPS_OUT) begin
      kernel_tap_slot <= kernel_next_slot;
    end
  end

  // Tap register
  logic       token_valid;
  logic       token_tap;
  logic       token_result;
  logic       token_out;
  logic       token_first;
  logic       token_zero;
  logic       token_final;
  logic       token_write;
  logic       token_read;
  logic       token_explicit;
  logic       token_half;
  logic [1:0] token_port;
  logic [SRAM_ADDR_BITS-1:0] token_address;
  logic       halfband_tap;
  logic [7:0] halfband_slot;
  logic [7:0] halfband_address;
  logic       passes;

  assign passes           = state == FRAMES || state == PASS_SETUP || state == PASS_START
                            || state == PASS_TAPS || state == PASS_WAIT;
  assign halfband_tap     = state == PASS_TAPS && !hold;
  assign halfband_slot    = pass_last ? centre_slot : tap_slot;
  assign halfband_address = pass_base + halfband_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid    <= 1'b0;
      token_tap      <= 1'b0;
      token_result   <= 1'b0;
      token_out      <= 1'b0;
      token_final    <= 1'b0;
      token_write    <= 1'b0;
      token_read     <= 1'b0;
      halfband_valid <= 1'b0;
    end else begin
      token_valid    <= state == TAPS_OUT && !kernel_skip;
      token_tap      <= (state == TAPS_OUT && !kernel_skip) || halfband_tap;
      token_result   <= (state == TAPS_OUT && (kernel_skip || tap_count == 7'(LAST_TAP)))
                        || (halfband_tap && pass_last);
      token_out      <= state == TAPS_OUT && (kernel_skip || tap_count == 7'(LAST_TAP));
      token_final    <= state == TAPS_OUT && final_tap;
      token_write    <= hold;
      token_read     <= halfband_tap
                        || (state == TAPS_OUT && !kernel_skip && pass_factor != 2'd0
                            && (tap_count == '0 || kernel_next_slot[0]));
      halfband_valid <= passes;
    end
  end

  always_ff @(posedge clk) begin
    token_port     <= port_count;
    token_first    <= tap_count == '0;
    token_zero     <= state != PASS_TAPS && (kernel_skip || !enabled[port_count]);
    token_explicit <= state == PASS_TAPS || pass_factor != 2'd0;
    halfband_stage <= pass_stage;
    halfband_zero  <= !halfband_tap;
    if (state == PASS_TAPS) begin
      token_address <= {port_count, halfband_address[7:1]};
      token_half    <= halfband_address[0];
    end else begin
      token_address <= {port_count, kernel_next_slot[7:1]};
      token_half    <= kernel_next_slot[0];
    end
    tap_index    <= tap_count;
    tap_phase    <= phase[port_count];
    tap_fraction <= fraction[port_count];
  end

  assign tap_valid = token_valid;

  // Tap pipeline up to the sample stage
  logic [SAMPLE_STAGE-1:1]                       valid_pipe;
  logic [SAMPLE_STAGE-1:1]                       tap_pipe;
  logic [SAMPLE_STAGE-1:1]                       result_pipe;
  logic [SAMPLE_STAGE-1:1]                       out_pipe;
  logic [SAMPLE_STAGE-1:1]                       final_pipe;
  logic [SAMPLE_STAGE-1:1]                       write_pipe;
  logic [SAMPLE_STAGE-1:1]                       read_pipe;
  logic [SAMPLE_STAGE-1:1]                       first_pipe;
  logic [SAMPLE_STAGE-1:1]                       zero_pipe;
  logic [SAMPLE_STAGE-1:1]                       explicit_pipe;
  logic [SAMPLE_STAGE-1:1]                       half_pipe;
  logic [SAMPLE_STAGE-1:1][1:0]                  port_pipe;
  logic [SAMPLE_STAGE-1:1][6:0]                  index_pipe;
  logic [SAMPLE_STAGE-1:1][SRAM_ADDR_BITS-1:0]   address_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      tap_pipe    <= '0;
      result_pipe <= '0;
      out_pipe    <= '0;
      final_pipe  <= '0;
      write_pipe  <= '0;
      read_pipe   <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[SAMPLE_STAGE-2:1], token_valid};
      tap_pipe    <= {tap_pipe[SAMPLE_STAGE-2:1], token_tap};
      result_pipe <= {result_pipe[SAMPLE_STAGE-2:1], token_result};
      out_pipe    <= {out_pipe[SAMPLE_STAGE-2:1], token_out};
      final_pipe  <= {final_pipe[SAMPLE_STAGE-2:1], token_final};
      write_pipe  <= {write_pipe[SAMPLE_STAGE-2:1], token_write};
      read_pipe   <= {read_pipe[SAMPLE_STAGE-2:1], token_read};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe    <= {first_pipe[SAMPLE_STAGE-2:1], token_first};
    zero_pipe     <= {zero_pipe[SAMPLE_STAGE-2:1], token_zero};
    explicit_pipe <= {explicit_pipe[SAMPLE_STAGE-2:1], token_explicit};
    half_pipe     <= {half_pipe[SAMPLE_STAGE-2:1], token_half};
    port_pipe     <= {port_pipe[SAMPLE_STAGE-2:1], token_port};
    index_pipe    <= {index_pipe[SAMPLE_STAGE-2:1], tap_index};
    address_pipe  <= {address_pipe[SAMPLE_STAGE-2:1], token_address};
  end

  assign result_busy = result_timer != '0 || token_write || write_pipe != '0;

  // Sample index of the tap
  // A word holds an even and odd sample pair, so a kernel tap reads only when it starts a new
  // word (tap 0 and every odd slot), and the cycles between are free for writes. Half-band
  // taps are two slots apart and read every cycle. A kernel at f = 0 addresses its ring by the
  // sample index as in release 1.0, and every other tap comes with its own address.
  logic                   tap_valid_s;
  logic                   explicit_s;
  logic [1:0]             tap_port_s;
  logic [RING_BITS-1:0]   sample_index;
  logic                   sample_read;
  logic                   result_write;

  assign tap_valid_s  = valid_pipe[SAMPLE_STAGE-1];
  assign explicit_s   = explicit_pipe[SAMPLE_STAGE-1];
  assign tap_port_s   = port_pipe[SAMPLE_STAGE-1];
  assign sample_index = base[tap_port_s][RING_BITS-1:0] - {1'b0, index_pipe[SAMPLE_STAGE-1]};
  assign sample_read  = read_pipe[SAMPLE_STAGE-1]
                        || (tap_valid_s && !explicit_s
                            && (index_pipe[SAMPLE_STAGE-1] == '0 || sample_index[0]));
  assign result_write = write_pipe[SAMPLE_STAGE-1];

  // Write slots, one per port
  logic [PORTS-1:0]                     slot_valid;
  logic [PORTS-1:0][COUNT_BITS-1:0]     slot_count;
  logic [PORTS-1:0]                     slot_zero;
  logic [PORTS-1:0]                     grant;
  logic [1:0]                           grant_port;
  logic                                 clear_write;
  logic [SRAM_ADDR_BITS-1:0]            clear_addr;
  logic                                 free;

  assign free        = !sample_read && !result_write;
  assign clear_write = clearing && free;

  always_comb begin
    grant      = '0;
    grant_port = '0;
    if (free && !clearing) begin
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (slot_valid[p]) begin
          grant      = PORTS'(1) << p;
          grant_port = 2'(p);
        end
      end
    end
  end

  assign frames_done = slot_valid == '0 && !frame_update;

  // A port whose factor has changed takes no frames from that house event to the next house
  // word clock edge, by which time its clear is done.
  logic [PORTS-1:0] discard;
  logic [PORTS-1:0] frame_in;
  logic [PORTS-1:0] zero_in;
  logic [PORTS-1:0] slot_full;
  logic [PORTS-1:0] lost;
  logic [PORTS-1:0] taken;
  logic [PORTS-1:0] port_clear_pending;

  // Zero frames of a receiver reset
  // From the set of RX_RESET[p] to the first frame taken after its release, every count of the
  // port is written once, with its frame or with zero. A count is closed when its frame can no
  // longer come: at once while the bit is set, which holds the receiver's frames, and at the
  // next word clock event after the release, since a frame arrives at edge 120 of its own
  // count. zero_count is the oldest closed count still owed a write. At the set it is the
  // current count, unless that count's frame has been taken already. The newest closed count
  // is registered to keep the count arithmetic off the slot's path, so a zero is written one
  // cycle after its count closes.
  logic [PORTS-1:0]                  reset_seen;
  logic [PORTS-1:0]                  zeroing;
  logic [PORTS-1:0][COUNT_BITS-1:0]  zero_count;
  logic [PORTS-1:0][COUNT_BITS-1:0]  last_count;
  logic [PORTS-1:0][COUNT_BITS-1:0]  closed;
  logic [PORTS-1:0][COUNT_BITS-1:0]  owed;
  logic [PORTS-1:0]                  reset_set;
  logic [PORTS-1:0]                  zero_due;
  logic [PORTS-1:0]                  zero_skip;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      closed[p] <= rx_reset[p] ? pd_count[p] : pd_count[p] - COUNT_BITS'(1);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      reset_set[p] = rx_reset[p] && !reset_seen[p];
      owed[p]      = closed[p] - zero_count[p];
      zero_due[p]  = zeroing[p] && !reset_set[p] && !owed[p][COUNT_BITS-1];
      zero_skip[p] = zero_due[p] && (clearing || discard[p]);
      frame_in[p]  = rx_valid[p] && !discard[p];
      slot_full[p] = slot_valid[p] && !grant[p];
      zero_in[p]   = zero_due[p] && !rx_valid[p] && !clearing && !discard[p] && !slot_full[p];
      lost[p]      = frame_in[p] && (clearing || slot_full[p]);
      taken[p]     = (frame_in[p] && !lost[p]) || zero_in[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= '0;
      zeroing    <= '0;
      zero_count <= '0;
      last_count <= '0;
    end else begin
      reset_seen <= rx_reset;
      for (int p = 0; p < PORTS; p++) begin
        if (taken[p]) begin
          last_count[p] <= zero_in[p] ? zero_count[p] : pd_count[p];
        end
        if (reset_set[p]) begin
          zeroing[p]    <= 1'b1;
          zero_count[p] <= (frame_in[p] && !lost[p]) || last_count[p] == pd_count[p]
                           ? pd_count[p] + COUNT_BITS'(1) : pd_count[p];
        end else if (zero_in[p]) begin
          zero_count[p] <= zero_count[p] + COUNT_BITS'(1);
        end else if (zero_skip[p]) begin
          zero_count[p] <= closed[p] + COUNT_BITS'(1);
        end else if (frame_in[p] && !lost[p] && !rx_reset[p]) begin
          zeroing[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      dropped    <= '0;
      discard    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (accept && changed[p]) begin
          slot_valid[p] <= 1'b0;
        end else if (taken[p]) begin
          slot_valid[p] <= 1'b1;
        end else if (grant[p]) begin
          slot_valid[p] <= 1'b0;
        end
        if (accept && changed[p]) begin
          discard[p] <= 1'b1;
        end else if (house_event && !port_clear_pending[p]) begin
          discard[p] <= 1'b0;
        end
      end
      dropped <= lost;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (taken[p]) begin
        slot_count[p] <= zero_in[p] ? zero_count[p] : pd_count[p];
        slot_zero[p]  <= zero_in[p];
      end
    end
  end

  // Frame write slot of each port
  // A decimated port writes into its first stage's region, the others by count as before.
  // A port granted again in the cycle of its previous frame's update steps on from the slot
  // that frame took, since its region is updated only at the end of that cycle. This happens
  // when a frame waits for a free bank cycle and the zero frame of a receiver reset is taken
  // in the frame's grant cycle.
  logic [PORTS-1:0][7:0] frame_slot;
  logic [PORTS-1:0][7:0] frame_address;
  logic [PORTS-1:0][6:0] step_slot;
  logic [PORTS-1:0]      step_fresh;
  logic                  grant_any;
  logic [1:0]            frame_port;
  logic [15:0]           frame_count;
  logic [6:0]            frame_next_slot;
  logic                  frame_kept;
  logic                  frame_input;

  assign grant_any   = grant != '0;
  assign frame_kept  = frame_update && !discard[frame_port];
  assign frame_input = frame_kept && port_factor[frame_port] != 2'd0;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (frame_input && frame_port == 2'(p)) begin
        step_slot[p]  = frame_next_slot;
        step_fresh[p] = 1'b0;
      end else begin
        step_slot[p]  = input_slot[p];
        step_fresh[p] = input_fresh[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_factor[p] != 2'd0) begin
        frame_slot[p]    = step_fresh[p] ? 8'd0 : step_next(8'(step_slot[p]), input_size(port_factor[p]));
        frame_address[p] = input_base(port_factor[p]) + frame_slot[p];
      end else begin
        frame_slot[p]    = 8'd0;
        frame_address[p] = slot_count[p][7:0];
      end
    end
  end

  // Bank clears
  // After an engine reset every bank is cleared, and a port whose factor changes has its
  // own 128 words cleared in the cycles left over, with waiting frames served first.
  logic       port_clear_write;
  logic [1:0] clear_port;
  logic [6:0] clear_word;

  always_comb begin
    clear_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (port_clear_pending[p]) clear_port = 2'(p);
    end
  end

  assign port_clear_write = port_clear_pending != '0 && free && !clearing && grant == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 1'b1;
      if (&clear_addr) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_clear_pending <= '0;
      clear_word         <= '0;
    end else if (accept && changed != '0) begin
      port_clear_pending <= port_clear_pending | changed;
      clear_word         <= '0;
    end else if (port_clear_write) begin
      clear_word <= clear_word + 7'd1;
      if (&clear_word) begin
        port_clear_pending[clear_port] <= 1'b0;
      end
    end
  end

  // Region updates
  // Frames and results are the only writes into a region, and at most one happens a cycle.
  // A frame updates its region one cycle after its grant, which keeps the grant's priority
  // logic out of the region registers' path, and a port whose factor changed at the house
  // event in between drops the update. A result updates its region in its write cycle, at
  // least 6 cycles before the last tap of the next pass that writes the same region.
  logic        result_feed;
  logic        result_ring;

  assign result_feed = result_write && !result_stage;
  assign result_ring = result_write && result_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_update <= 1'b0;
    end else begin
      frame_update <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    frame_port      <= grant_port;
    frame_count     <= slot_count[grant_port];
    frame_next_slot <= frame_slot[grant_port][6:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_slot    <= '0;
      ring_newest  <= '0;
      ring_fresh   <= '1;
      input_slot   <= '0;
      input_newest <= '0;
      input_fresh  <= '1;
      feed_slot    <= '0;
      feed_newest  <= '0;
      feed_fresh   <= '1;
      fill_left    <= '0;
    end else begin
      if (frame_input) begin
        input_slot[frame_port]   <= frame_next_slot;
        input_newest[frame_port] <= frame_count;
        input_fresh[frame_port]  <= 1'b0;
      end
      if (frame_kept && !frame_input && fill_left[frame_port] != '0) begin
        fill_left[frame_port] <= fill_left[frame_port] - 9'd1;
      end
      if (result_feed) begin
        feed_slot[result_port]   <= result_slot[6:0];
        feed_newest[result_port] <= result_index & FEED_MASK;
        feed_fresh[result_port]  <= 1'b0;
      end
      if (result_ring) begin
        ring_slot[result_port]   <= result_slot;
        ring_newest[result_port] <= result_index & ring_mask(result_factor);
        ring_fresh[result_port]  <= 1'b0;
        if (fill_left[result_port] != '0) begin
          fill_left[result_port] <= fill_left[result_port] - 9'd1;
        end
      end
      if (accept) begin
        for (int p = 0; p < PORTS; p++) begin
          if (changed[p]) begin
            ring_fresh[p]  <= 1'b1;
            input_fresh[p] <= 1'b1;
            feed_fresh[p]  <= 1'b1;
            fill_left[p]   <= (factor[p] == 2'd0) ? 9'd256 : 9'(ring_size(factor[p]));
          end
        end
      end
    end
  end

  // Progress of each stage
  // The last pass of a port leaves P at its newest input plus 2, and the first write into a
  // fresh region sets P of the stage it feeds to that write's index rounded up to even.
  function automatic logic [15:0] round_even(input logic [15:0] index);
    return {index[15:1], 1'b0} + {14'd0, index[0], 1'b0};
  endfunction

  logic group_done;

  assign group_done = state == PASS_TAPS && !hold && pass_last && pass_left == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_progress <= '0;
      feed_progress  <= '0;
    end else begin
      if (group_done && first_stage) begin
        first_progress[port_count] <= pass_newest + 16'd2;
      end
      if (group_done && !first_stage) begin
        feed_progress[port_count] <= (pass_newest + 16'd2) & FEED_MASK;
      end
      if (frame_input && input_fresh[frame_port]) begin
        first_progress[frame_port] <= round_even(frame_count);
      end
      if (result_feed && feed_fresh[result_port]) begin
        feed_progress[result_port] <= round_even(result_index) & FEED_MASK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FRAMES && frames_done) begin
      snap_slot   <= input_slot;
      snap_newest <= input_newest;
      snap_fresh  <= input_fresh;
    end
  end

  // Sample bank command
  logic       write_zero;
  logic [1:0] write_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable  <= 1'b0;
      lane_tap_first <= 1'b0;
      lane_tap_last  <= 1'b0;
    end else begin
      sample_enable  <= sample_read || clear_write || grant_any || result_write || port_clear_write;
      lane_tap_first <= tap_pipe[SAMPLE_STAGE-1] && first_pipe[SAMPLE_STAGE-1];
      lane_tap_last  <= result_pipe[SAMPLE_STAGE-1];
    end
  end

  always_ff @(posedge clk) begin
    sample_write  <= !sample_read;
    sample_clear  <= clear_write || port_clear_write;
    sample_result <= result_write;
    lane_tap_half <= explicit_s ? half_pipe[SAMPLE_STAGE-1] : sample_index[0];
    lane_tap_zero <= zero_pipe[SAMPLE_STAGE-1];
    write_zero    <= clear_write || port_clear_write || slot_zero[grant_port];
    write_port    <= grant_port;
    if (sample_read) begin
      sample_addr <= explicit_s ? address_pipe[SAMPLE_STAGE-1]
                                : {tap_port_s, sample_index[RING_BITS-1:1]};
    end else if (clearing) begin
      sample_addr <= clear_addr;
    end else if (result_write) begin
      sample_addr <= {result_port, result_address[7:1]};
    end else if (grant_any) begin
      sample_addr <= {grant_port, frame_address[grant_port][7:1]};
    end else begin
      sample_addr <= {clear_port, clear_word};
    end
    sample_half <= result_write ? result_address[0] : frame_address[grant_port][0];
  end

  // Receiver frames hold their data until the next frame arrives, so the bank data is taken
  // straight from them here, several hundred cycles before it can change.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sample_wdata[c] = write_zero ? '0 : rx_data[write_port][c];
    end
  end

  // Result and frame completion
  logic [DONE_STAGE:SAMPLE_STAGE]       out_result_pipe;
  logic [DONE_STAGE:SAMPLE_STAGE]       out_final_pipe;
  logic [WRITE_STAGE:SAMPLE_STAGE][1:0] out_port_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_result_pipe <= '0;
      out_final_pipe  <= '0;
    end else begin
      out_result_pipe <= {out_result_pipe[DONE_STAGE-1:SAMPLE_STAGE], out_pipe[SAMPLE_STAGE-1]};
      out_final_pipe  <= {out_final_pipe[DONE_STAGE-1:SAMPLE_STAGE], final_pipe[SAMPLE_STAGE-1]};
    end
  end

  always_ff @(posedge clk) begin
    out_port_pipe <= {out_port_pipe[WRITE_STAGE-1:SAMPLE_STAGE], port_pipe[SAMPLE_STAGE-1]};
  end

  assign out_write  = out_result_pipe[WRITE_STAGE];
  assign out_port   = out_port_pipe[WRITE_STAGE];
  assign done_pulse = out_final_pipe[DONE_STAGE];
  assign frame_done = done_pulse;

  // Coefficient access
  // A request is latched and started in the first cycle that issues no kernel tap, so that its
  // bank read or write never meets a tap's. With RUN at 0 every kernel is skipped in one cycle a
  // port, so a request waits at most four cycles, and the acknowledge comes ACCESS_STAGES
  // cycles after the start. The request line is ignored in the acknowledge cycle, so a level
  // held until coef_ack is not taken twice.
  logic                          access_pending;
  logic                          access_start;
  logic                          pending_write;
  logic [COEF_INDEX_BITS-1:0]    pending_entry;
  logic [ACCESS_STAGES:1]        access_pipe;

  assign access_start = access_pending && state != TAPS_OUT && !access_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_busy    <= 1'b0;
      access_valid   <= 1'b0;
      access_pipe    <= '0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b0;
      end else if (coef_req && !coef_ack && !access_busy) begin
        access_pending <= 1'b1;
      end
      access_valid <= access_start;
      access_pipe  <= {access_pipe[ACCESS_STAGES-1:1], access_valid};
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_pipe[ACCESS_STAGES-1]) begin
        access_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req && !coef_ack && !access_pending && !access_busy) begin
      pending_write <= coef_write;
      pending_entry <= coef_addr;
    end
    access_write <= pending_write;
    access_entry <= pending_entry;
  end

  assign access_wdata = coef_wdata;
  assign coef_ack     = access_pipe[ACCESS_STAGES];
  assign coef_rdata   = access_rdata;

  // Datapath clock enables
  // The interpolator clock runs from an access's start until the bank select register takes
  // its word, which the registers copy at coef_ack. Half-band passes run whatever RUN is, so
  // they keep it on themselves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= 1'b0;
      coef_clock_enable <= 1'b0;
    end else begin
      lane_clock_enable <= test_enable || accept || (state != IDLE && !done_pulse);
      coef_clock_enable <= test_enable || access_start || access_valid
                           || |access_pipe[ACCESS_STAGES-2:1] || passes
                           || (state != IDLE && mac && !done_pulse) || (accept && run);
    end
  end

endmodule
