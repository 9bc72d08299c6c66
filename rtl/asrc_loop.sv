// Loop filter for the four input ports and the house clock
//
// Phase-detector events and a tick every 2048 cycles enter an arrival queue.
// Every detector has the same latency, so arrival order is timestamp order, and
// events that arrive together leave in the order port 0 to 3, house, tick. A
// front unit takes one event at a time: it starts contexts, forms the error of a
// running update and issues its three gain products, checks for stale contexts
// on a tick, and forms the four positions and ratios at a house event. A back
// unit writes T, P and D of an update while the front unit goes on with the next
// event, and a serial divider forms QN = R / P in the background.
module asrc_loop
  import asrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [31:0]             timebase,
  input  logic [4:0]              pd_event,
  input  logic [4:0][31:0]        pd_timestamp,
  input  logic [4:0][15:0]        pd_count,
  input  logic [31:0]             lock_thr,
  input  logic [31:0]             unlock_thr,
  input  logic [12:0]             enable_count,
  input  logic [12:0]             switch_count,
  input  logic [2:0][21:0]        gain_acq,
  input  logic [2:0][21:0]        gain_trk,
  input  logic [4:0][1:0]         rate_class,
  input  logic [3:0][1:0]         factor,
  input  logic [3:0]              restart,
  input  logic [4:0]              ctx_enable,
  input  logic [3:0]              rx_reset,
  input  logic                    run,
  input  logic                    soft_mute,
  input  logic                    mute_sync,
  input  logic                    ctx_wr_valid,
  output logic                    ctx_wr_ready,
  input  logic [2:0]              ctx_wr_sel,
  input  logic [3:0]              ctx_wr_field,
  input  logic [31:0]             ctx_wr_data,
  input  logic [2:0]              ctx_rd_sel,
  input  logic [3:0]              ctx_rd_field,
  output logic [31:0]             ctx_rd_data,
  output logic                    frame_start,
  output logic [3:0][15:0]        pos_int,
  output logic [3:0][20:0]        pos_frac,
  output logic [3:0]              port_en,
  output logic [3:0][31:0]        ratio,
  output logic [4:0]              ctx_running,
  output logic [4:0]              ctx_enabled,
  output logic [4:0]              ctx_track
);

  localparam int SOURCES = CONTEXTS + 1;
  localparam int TICK = CONTEXTS;
  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] RUNNING = 2'd2;

  function automatic logic [1:0] rate_shift(input logic [1:0] rate_code);
    return (rate_code == 2'd0) ? 2'd0 : (rate_code == 2'd1) ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] rate_mask(input logic [1:0] rate_code);
    return (rate_code == 2'd0) ? 2'd0 : (rate_code == 2'd1) ? 2'd1 : 2'd3;
  endfunction

  function automatic logic [ERROR_BITS-1:0] saturate(input logic [T_BITS-1:0] value);
    if (&value[T_BITS-1:ERROR_BITS-1] || ~|value[T_BITS-1:ERROR_BITS-1])
      return value[ERROR_BITS-1:0];
    return value[T_BITS-1] ? {1'b1, {(ERROR_BITS-1){1'b0}}} : {1'b0, {(ERROR_BITS-1){1'b1}}};
  endfunction

  // A decimated port counts its samples after decimation, so its count steps by R >> f
  logic [CONTEXTS-1:0][1:0] context_factor;
  logic [CONTEXTS-1:0][1:0] count_shift;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_factor[c] = (c < PORTS) ? factor[c % PORTS] : 2'd0;
      count_shift[c]    = rate_shift(rate_class[c]) - context_factor[c];
    end
  end

  function automatic logic [CONTEXTS-1:0] one_hot(input logic [2:0] index);
    return (index >= 3'(HOUSE)) ? CONTEXTS'(1) << HOUSE : CONTEXTS'(1) << index;
  endfunction

  // Context state
  logic [CONTEXTS-1:0][T_BITS-1:0]     state_t;
  logic [CONTEXTS-1:0][P_BITS-1:0]     state_p;
  logic [CONTEXTS-1:0][D_BITS-1:0]     state_d;
  logic [CONTEXTS-1:0][Q_BITS-1:0]     state_q;
  logic [CONTEXTS-1:0][Q_BITS-1:0]     state_qn;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0] state_n;
  logic [CONTEXTS-1:0][1:0]            state_phase;
  logic [CONTEXTS-1:0]                 state_preset;
  logic [CONTEXTS-1:0]                 state_enable;
  logic [CONTEXTS-1:0]                 state_track;
  logic [CONTEXTS-1:0][12:0]           state_good;
  logic [CONTEXTS-1:0][2:0]            state_bad;

  // ------------------------------------------------------------------
  // Arrival queue
  // ------------------------------------------------------------------

  // Every source has a single slot: its timestamp and count are read from the
  // phase detector's held outputs when the event is taken. Events of one source
  // must therefore be at least 550 cycles apart, which every rate meets.
  logic                                  tick_arrival;
  logic [20:0]                           tick_time;
  logic [SOURCES-1:0]                    arrivals;
  logic [QUEUE_DEPTH-1:0][SOURCES-1:0]   queue;
  logic [2:0]                            queue_head;
  logic [2:0]                            queue_tail;
  logic [3:0]                            queue_fill;
  logic [SOURCES-1:0]                    head_mask;
  logic [SOURCES-1:0]                    head_rest;
  logic [2:0]                            head_source;
  logic                                  queue_push;
  logic                                  queue_pop;
  logic                                  event_take;
  logic                                  event_valid;
  logic [2:0]                            event_source;
  logic [2:0]                            event_source_next;
  logic [31:0]                           event_time_held;
  logic [1:0]                            event_count_held;
  logic                                  accept;

  // The tick is timestamped at timebase[10:0] == 0 and queued one cycle later,
  // in step with the phase detectors' registered events.
  assign tick_arrival = timebase[10:0] == 11'd1;
  assign arrivals     = {tick_arrival, pd_event};
  assign queue_push   = |arrivals;
  assign head_mask    = queue[queue_head];

  always_comb begin
    head_source = 3'd0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (head_mask[s]) head_source = 3'(s);
  end

  assign head_rest         = head_mask & ~(SOURCES'(1) << head_source);
  assign event_take        = queue_fill != 4'd0 && (!event_valid || accept);
  assign queue_pop         = event_take && head_rest == '0;
  assign event_source_next = event_take ? head_source : event_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue        <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_fill   <= '0;
      tick_time        <= '0;
      event_valid      <= 1'b0;
      event_source     <= '0;
      event_time_held  <= '0;
      event_count_held <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= arrivals;
        queue_tail        <= queue_tail + 3'd1;
      end
      if (event_take) begin
        if (queue_pop) queue_head <= queue_head + 3'd1;
        else           queue[queue_head] <= head_rest;
      end
      queue_fill <= queue_fill + 4'(queue_push) - 4'(queue_pop);

      if (tick_arrival) tick_time <= timebase[31:11];

      event_source <= event_source_next;
      if (event_take)  event_valid <= 1'b1;
      else if (accept) event_valid <= 1'b0;

      // Timestamp and count are copied when the event is loaded, which keeps the
      // phase detectors' outputs out of the error adder's path.
      if (event_take && head_source <= 3'(HOUSE)) begin
        event_time_held  <= pd_timestamp[head_source];
        event_count_held <= pd_count[head_source][1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Front unit
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_START,
    FRONT_RUN1,
    FRONT_RUN2,
    FRONT_RUN3,
    FRONT_TICK,
    FRONT_WAIT,
    FRONT_POSITION
  } front_state_t;

  front_state_t              front_state, front_state_next;
  logic [2:0]                front_ctx, front_ctx_next;
  logic [2:0]                tick_index, tick_index_next;
  logic [4:0]                position_step, position_step_next;
  logic [2:0]                front_sel, front_sel_next;
  logic [CONTEXTS-1:0]       front_pick;
  logic                      front_track;
  logic                      start_measured;
  logic                      start_preset;
  logic [11:0]               start_interval;
  logic [T_BITS-1:0]         predicted;
  logic [T_BITS-1:0]         difference;
  logic [ERROR_BITS-1:0]     error;
  logic [ERROR_BITS-1:0]     magnitude;
  logic                      too_far;
  logic                      unlocked;
  logic [37:0]               house_offset;
  logic [1:0]                house_shift;
  logic [T_BITS-1:0]         house_time;
  logic [T_BITS-1:0]         delta_a;
  logic [T_BITS-1:0]         delta_b;
  logic                      tick_apply;
  logic [2:0]                tick_apply_ctx;
  logic [3:0]                tick_apply_bad;

  // Back unit state used by the front unit's interlocks
  logic [3:0]                back_stage;
  logic [2:0]                back_ctx;
  logic                      back_busy;

  // Divider bookkeeping
  logic [CONTEXTS-1:0]       div_pending;
  logic [CONTEXTS-1:0][1:0]  div_shift;

  assign back_busy = |back_stage;

  // Context read by the front unit. T and P are read into registers one cycle
  // ahead, which is safe because no read of T or P follows its write by less
  // than two cycles; the other fields are selected by a one-hot register.
  logic [T_BITS-1:0] sel_t;
  logic [P_BITS-1:0] sel_p;
  logic [D_BITS-1:0] sel_d;
  logic [1:0]        sel_phase;
  logic [2:0]        sel_bad;
  logic              sel_preset;
  logic              sel_track;
  logic [31:0]       event_time;
  logic [15:0]       event_count;

  always_comb begin
    sel_d       = '0;
    sel_phase   = '0;
    sel_bad     = '0;
    sel_preset  = 1'b0;
    sel_track   = 1'b0;
    event_time  = '0;
    event_count = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (front_pick[c]) begin
        sel_d       |= state_d[c];
        sel_phase   |= state_phase[c];
        sel_bad     |= state_bad[c];
        sel_preset  |= state_preset[c];
        sel_track   |= state_track[c];
        event_time  |= pd_timestamp[c];
        event_count |= pd_count[c];
      end
    end
  end

  // Event decode
  logic event_is_tick;
  logic event_blocked;
  logic event_update;

  assign event_is_tick = event_source == 3'(TICK);
  assign event_blocked = !event_is_tick
                         && (div_pending[front_sel]
                             || (back_busy && (back_ctx == front_sel || sel_phase != RUNNING)));
  assign accept        = front_state == FRONT_IDLE && event_valid && !event_blocked;
  assign event_update  = !event_is_tick && ctx_enable[front_sel]
                         && (event_count_held[1:0] & rate_mask(rate_class[front_sel])) == 2'd0;

  // Sum adder
  logic [T_BITS-1:0] sum_a, sum_b, sum_result;
  logic [1:0]        house_phase;

  always_comb begin
    unique case (front_state)
      FRONT_WAIT: begin
        sum_a = house_phase[1] ? T_BITS'({sel_p[59:24], 1'b0}) : '0;
        sum_b = house_phase[0] ? T_BITS'(sel_p[59:24]) : '0;
      end
      FRONT_POSITION: begin
        sum_a = sel_t;
        sum_b = T_BITS'(house_offset >> house_shift);
      end
      FRONT_RUN2: begin
        sum_a = T_BITS'(magnitude);
        sum_b = ~T_BITS'(unlock_thr);
      end
      FRONT_RUN3: begin
        sum_a = T_BITS'(lock_thr);
        sum_b = ~T_BITS'(magnitude);
      end
      default: begin
        sum_a = sel_t;
        sum_b = T_BITS'(sel_p[59:24]);
      end
    endcase
    sum_result = sum_a + sum_b;
  end

  // Difference adder, a - b - c: error and position offsets
  logic [T_BITS-1:0] diff_a, diff_b, diff_c, diff_result;
  logic [T_BITS-1:0] diff_sum, diff_carry;
  logic [T_BITS:0]   diff_wide;

  always_comb begin
    diff_b = sel_t;
    diff_c = '0;
    unique case (front_state)
      FRONT_POSITION: diff_a = house_time;
      FRONT_RUN1: begin
        diff_a = '0;
        diff_b = T_BITS'(signed'(error));
      end
      FRONT_RUN2: begin
        diff_a = T_BITS'(sel_p[59:26]);
        diff_b = T_BITS'(magnitude);
      end
      default: begin
        diff_a = {event_time_held, 24'b0};
        diff_c = T_BITS'(sel_p[59:24]);
      end
    endcase

    // a + ~b + ~c + 2: one 3:2 row, a free carry LSB and a carry-in
    diff_sum    = diff_a ^ ~diff_b ^ ~diff_c;
    diff_carry  = ((diff_a & ~diff_b) | (diff_a & ~diff_c) | (~diff_b & ~diff_c)) << 1;
    diff_wide   = {diff_sum, 1'b1} + {diff_carry[T_BITS-1:1], 1'b1, 1'b1};
    diff_result = diff_wide[T_BITS:1];
  end

  // The adder results are registered at full width and saturated on the way
  // to the multiplier, off the adder's path.
  assign error = saturate(difference);

  // Start interval and tick age
  logic [31:0] interval;
  logic        interval_valid;
  logic        stale;
  logic        tick_wait;
  logic        tick_hit;

  assign interval       = ((front_state == FRONT_TICK) ? {tick_time, 11'b0} : event_time_held)
                          - sel_t[55:24];
  assign interval_valid = interval[31:12] == '0 && interval[11:9] != 3'd0;
  assign stale          = interval > {19'b0, sel_p[59:48], 1'b0};
  assign tick_wait      = back_busy && back_ctx == tick_index;
  assign tick_hit       = front_state == FRONT_TICK && tick_index <= 3'(HOUSE) && !tick_wait
                          && ctx_enable[front_sel] && sel_phase == RUNNING && stale;

  // Positions start once the back unit is idle. A start takes Q from QN like an
  // update, so positions never wait for the divider.
  logic position_ready;
  assign position_ready = !back_busy;

  // Next state and next read selection
  always_comb begin
    front_state_next   = front_state;
    front_ctx_next     = front_ctx;
    tick_index_next    = tick_index;
    position_step_next = position_step;
    unique case (front_state)
      FRONT_IDLE: begin
        if (accept) begin
          front_ctx_next = front_sel;
          if (event_is_tick) begin
            tick_index_next  = '0;
            front_state_next = FRONT_TICK;
          end else if (event_update && sel_phase == RUNNING) begin
            front_state_next = FRONT_RUN1;
          end else if (event_update && sel_phase != 2'd3) begin
            front_state_next = FRONT_START;
          end else if (front_sel == 3'(HOUSE)) begin
            front_state_next = FRONT_WAIT;
          end
        end
      end
      FRONT_START, FRONT_RUN3:
        front_state_next = (front_ctx == 3'(HOUSE)) ? FRONT_WAIT : FRONT_IDLE;
      FRONT_RUN1: front_state_next = FRONT_RUN2;
      FRONT_RUN2: front_state_next = FRONT_RUN3;
      FRONT_TICK: begin
        if (tick_index > 3'(HOUSE))
          front_state_next = FRONT_IDLE;
        else if (!tick_wait)
          tick_index_next = tick_index + 3'd1;
      end
      FRONT_WAIT: begin
        if (position_ready) begin
          position_step_next = 5'd1;
          front_state_next   = FRONT_POSITION;
        end
      end
      FRONT_POSITION: begin
        position_step_next = position_step + 5'd1;
        if (position_step == 5'd18) front_state_next = FRONT_IDLE;
      end
      default: front_state_next = FRONT_IDLE;
    endcase

    unique case (front_state_next)
      FRONT_IDLE: front_sel_next = (event_source_next > 3'(HOUSE)) ? 3'(HOUSE) : event_source_next;
      FRONT_TICK: front_sel_next = (tick_index_next > 3'(HOUSE)) ? 3'(HOUSE) : tick_index_next;
      FRONT_WAIT: front_sel_next = 3'(HOUSE);
      FRONT_POSITION: begin
        unique case (position_step_next)
          5'd2:    front_sel_next = 3'd0;
          5'd3:    front_sel_next = 3'd1;
          5'd5:    front_sel_next = 3'd2;
          5'd6:    front_sel_next = 3'd3;
          default: front_sel_next = 3'(HOUSE);
        endcase
      end
      default: front_sel_next = front_ctx_next;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state    <= FRONT_IDLE;
      front_ctx      <= '0;
      tick_index     <= '0;
      position_step  <= '0;
      front_sel      <= '0;
      front_pick     <= CONTEXTS'(1);
      sel_t          <= '0;
      sel_p          <= '0;
      front_track    <= 1'b0;
      start_measured <= 1'b0;
      start_preset   <= 1'b0;
      start_interval <= '0;
      predicted      <= '0;
      difference     <= '0;
      magnitude      <= '0;
      too_far        <= 1'b0;
      unlocked       <= 1'b0;
      house_phase    <= '0;
      house_offset   <= '0;
      house_shift    <= '0;
      house_time     <= '0;
      delta_a        <= '0;
      delta_b        <= '0;
      tick_apply     <= 1'b0;
      tick_apply_ctx <= '0;
      tick_apply_bad <= '0;
    end else begin
      front_state   <= front_state_next;
      front_ctx     <= front_ctx_next;
      tick_index    <= tick_index_next;
      position_step <= position_step_next;
      front_sel     <= front_sel_next;
      front_pick    <= one_hot(front_sel_next);
      sel_t         <= state_t[front_sel_next];
      sel_p         <= state_p[front_sel_next];
      house_phase   <= pd_count[HOUSE][1:0] & rate_mask(rate_class[HOUSE]);

      unique case (front_state)
        FRONT_IDLE: begin
          front_track    <= sel_track;
          start_measured <= sel_phase == 2'd1 && interval_valid;
          start_preset   <= sel_phase == 2'd0 && sel_preset;
          start_interval <= interval[11:0];
          predicted      <= sum_result;
          difference     <= diff_result;
        end
        FRONT_RUN1: magnitude <= error[ERROR_BITS-1] ? diff_result[ERROR_BITS-1:0] : error;
        FRONT_RUN2: begin
          too_far  <= diff_result[T_BITS-1];
          unlocked <= !sum_result[T_BITS-1];
        end
        FRONT_WAIT: begin
          house_offset <= sum_result[37:0];
          house_shift  <= rate_shift(rate_class[HOUSE]);
        end
        FRONT_POSITION: begin
          unique case (position_step)
            5'd1: house_time <= sum_result;
            5'd2: delta_a <= diff_result;
            5'd3: delta_b <= diff_result;
            5'd5: delta_a <= diff_result;
            5'd6: delta_b <= diff_result;
            default: ;
          endcase
        end
        default: ;
      endcase

      // The tick applies its result one cycle after the check.
      tick_apply     <= tick_hit;
      tick_apply_ctx <= tick_index;
      tick_apply_bad <= {1'b0, sel_bad} + 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Multiplier issue
  // ------------------------------------------------------------------

  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_POSITION = 2'd1;
  localparam logic [1:0] RESULT_RATIO = 2'd2;

  logic [2:0][21:0]        gains;
  logic                    mul_issue;
  logic signed [39:0]      mul_x;
  logic [19:0]             mul_y;
  logic                    mul_accumulate;
  logic [6:0]              mul_shift;
  logic [1:0]              issue_kind;
  logic [1:0]              issue_port;
  logic [3:0]              slot;
  logic [Q_BITS-1:0]       slot_q;
  logic [59:0]             product;
  logic [59:0]             scaled;

  assign gains  = front_track ? gain_trk : gain_acq;
  assign slot   = 4'(position_step - 5'd3);
  assign slot_q = state_q[{slot[2], slot[0]}];

  // Position passes run in slots 0 to 7, ratio passes in slots 8 to 15. Each
  // group of four is low(a), low(b), high(a), high(b), so a high pass meets its
  // own low product at the multiplier's output.
  always_comb begin
    mul_issue      = 1'b0;
    mul_x          = error;
    mul_y          = '0;
    mul_accumulate = 1'b0;
    mul_shift      = '0;
    issue_kind     = RESULT_NONE;
    issue_port     = '0;
    unique case (front_state)
      FRONT_RUN1: begin
        mul_issue = 1'b1;
        mul_y     = 20'(gains[0][15:0]);
        mul_shift = 7'(gains[0][21:16]) + 7'd24;
      end
      FRONT_RUN2: begin
        mul_issue = 1'b1;
        mul_y     = 20'(gains[1][15:0]);
        mul_shift = 7'(gains[1][21:16]);
      end
      FRONT_RUN3: begin
        mul_issue = 1'b1;
        mul_y     = 20'(gains[2][15:0]);
        mul_shift = 7'(gains[2][21:16]);
      end
      FRONT_POSITION: begin
        if (position_step >= 5'd3) begin
          mul_issue      = 1'b1;
          issue_port     = {slot[2], slot[0]};
          mul_accumulate = slot[1];
          mul_y          = slot[1] ? slot_q[39:20] : slot_q[19:0];
          if (slot[3])      mul_x = 40'(state_p[HOUSE][59:24]);
          else if (slot[0]) mul_x = saturate(delta_b);
          else              mul_x = saturate(delta_a);
          if (slot[1]) issue_kind = slot[3] ? RESULT_RATIO : RESULT_POSITION;
        end
      end
      default: ;
    endcase
  end

  asrc_loop_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .issue       (mul_issue),
    .multiplicand(mul_x),
    .multiplier  (mul_y),
    .accumulate  (mul_accumulate),
    .shift       (mul_shift),
    .product     (product),
    .scaled      (scaled)
  );

  // Result tags, aligned with the product register
  logic [2:0][1:0] tag_kind;
  logic [2:0][1:0] tag_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_kind <= '0;
      tag_port <= '0;
    end else begin
      tag_kind <= {tag_kind[1:0], issue_kind};
      tag_port <= {tag_port[1:0], issue_port};
    end
  end

  // Positions and ratios
  logic [1:0] result_port;
  logic       result_last;

  assign result_port = tag_port[2];
  assign result_last = tag_kind[2] == RESULT_POSITION && result_port == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_int     <= '0;
      pos_frac    <= '0;
      ratio       <= '0;
      port_en     <= '0;
      frame_start <= 1'b0;
    end else begin
      if (tag_kind[2] == RESULT_POSITION) begin
        pos_int[result_port]  <= state_n[result_port] - 16'd66 + product[59:44];
        pos_frac[result_port] <= product[43:23];
      end
      if (tag_kind[2] == RESULT_RATIO)
        ratio[result_port] <= product[6'd20 + 6'(house_shift) - 6'(factor[result_port]) +: 32];
      frame_start <= result_last;
      if (result_last) begin
        for (int p = 0; p < PORTS; p++)
          port_en[p] <= state_phase[p] == RUNNING && state_enable[p]
                        && state_phase[HOUSE] == RUNNING && state_enable[HOUSE]
                        && !rx_reset[p] && !mute_sync && !soft_mute && run;
      end
    end
  end

  // ------------------------------------------------------------------
  // Back unit
  // ------------------------------------------------------------------

  // Stage 0 waits for the first scaled product; stages 1, 2 and 3 write T, P
  // and D with the gain products issued in RUN1 to RUN3. P and D are taken at
  // the handoff, so the back unit's adder has no context select in its path.
  logic              handoff;
  logic              restart_far;
  logic [P_BITS-1:0] back_x;
  logic [P_BITS-1:0] back_y;
  logic [P_BITS-1:0] back_p;
  logic [D_BITS-1:0] back_d;
  logic              back_unlocked;
  logic              back_locked;

  assign handoff     = front_state == FRONT_RUN3 && !too_far;
  assign restart_far = front_state == FRONT_RUN3 && too_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_stage     <= '0;
      back_ctx       <= '0;
      back_x         <= '0;
      back_y         <= '0;
      back_p         <= '0;
      back_d         <= '0;
      back_unlocked  <= 1'b0;
      back_locked    <= 1'b0;
    end else begin
      back_stage <= {back_stage[2:0], handoff};
      // Adder operands of the next stage
      if (back_stage[1]) begin
        back_x <= back_p;
        back_y <= {{(P_BITS-D_BITS){back_d[D_BITS-1]}}, back_d};
      end else if (back_stage[2]) begin
        back_x <= P_BITS'(back_d);
        back_y <= '0;
      end

      if (handoff) begin
        back_ctx       <= front_ctx;
        back_x         <= P_BITS'(predicted);
        back_y         <= '0;
        back_p         <= sel_p;
        back_d         <= sel_d;
        back_unlocked  <= unlocked;
        back_locked    <= !sum_result[T_BITS-1];
      end
    end
  end

  logic [P_BITS-1:0] back_sum, back_carry, back_result;

  always_comb begin
    back_sum    = back_x ^ back_y ^ scaled;
    back_carry  = ((back_x & back_y) | (back_x & scaled) | (back_y & scaled)) << 1;
    back_result = back_sum + back_carry;
  end

  // Lock bookkeeping
  logic [2:0]  back_bad;
  logic [12:0] back_good;
  logic [3:0]  bad_next;
  logic [12:0] good_count;
  logic        back_restart;
  logic        back_enable_next;
  logic        back_track_next;
  logic [12:0] back_good_next;
  logic [1:0]  back_shift;

  assign back_bad   = state_bad[back_ctx];
  assign back_good  = state_good[back_ctx];
  assign back_shift = count_shift[back_ctx];

  always_comb begin
    bad_next         = back_unlocked ? {1'b0, back_bad} + 4'd1 : 4'd0;
    back_restart     = bad_next >= 4'd4;
    back_enable_next = state_enable[back_ctx];
    back_track_next  = state_track[back_ctx];
    back_good_next   = back_good;
    good_count       = back_good + 13'd1;
    if (!state_enable[back_ctx]) begin
      if (!back_locked) good_count = '0;
      if (good_count == enable_count) begin
        back_enable_next = 1'b1;
        back_good_next   = '0;
      end else begin
        back_good_next = good_count;
      end
    end else if (!state_track[back_ctx]) begin
      if (good_count == switch_count) begin
        back_track_next = 1'b1;
        back_good_next  = '0;
      end else begin
        back_good_next = good_count;
      end
    end
  end

  // ------------------------------------------------------------------
  // Divider
  // ------------------------------------------------------------------

  logic        div_busy;
  logic        div_done;
  logic        quotient_held;
  logic        quotient_pending;
  logic        quotient_write;
  logic        div_start;
  logic [2:0]  div_pick;
  logic [2:0]  div_ctx;
  logic [39:0] quotient;

  always_comb begin
    div_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (div_pending[c]) div_pick = 3'(c);
  end

  assign quotient_pending = div_done || quotient_held;
  assign quotient_write   = quotient_pending && !back_stage[3];
  assign div_start        = !div_busy && !quotient_pending && div_pending != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) div_ctx <= '0;
    else if (div_start) div_ctx <= div_pick;
  end

  asrc_loop_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .start      (div_start),
    .divisor    (state_p[div_pick][59:32]),
    .rate_shift (div_shift[div_pick]),
    .busy       (div_busy),
    .done       (div_done),
    .quotient   (quotient)
  );

  // ------------------------------------------------------------------
  // Context writes
  // ------------------------------------------------------------------

  // Each field has one write bus. A start waits until the back unit is idle and
  // a division result waits while the back unit writes Q, so no two contexts
  // need the same bus in one cycle.
  logic host_write;
  logic start_write;
  logic start_running;

  // Host writes wait until every queued event is processed and nothing is in
  // flight, so they fall between two events.
  assign ctx_wr_ready  = queue_fill == 4'd0 && !event_valid && front_state == FRONT_IDLE
                         && !back_busy && !tick_apply && tag_kind == '0
                         && !div_busy && !quotient_pending && div_pending == '0;
  assign host_write    = ctx_wr_valid && ctx_wr_ready && ctx_wr_sel < 3'(CONTEXTS);
  assign start_write   = front_state == FRONT_START;
  assign start_running = start_preset || start_measured;

  // Rate class restarts wait for the same point between events
  logic [CONTEXTS-1:0] restart_pending;
  logic [CONTEXTS-1:0] restart_apply;

  assign restart_apply = restart_pending & {CONTEXTS{ctx_wr_ready}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) restart_pending <= '0;
    else        restart_pending <= (restart_pending & ~restart_apply) | CONTEXTS'(restart);
  end

  logic [T_BITS-1:0]     t_bus;
  logic [P_BITS-1:0]     p_bus;
  logic [D_BITS-1:0]     d_bus;
  logic [COUNT_BITS-1:0] n_bus;
  logic [Q_BITS-1:0]     q_bus;
  logic [Q_BITS-1:0]     qn_bus;
  logic [COUNT_BITS-1:0] back_n;
  logic [Q_BITS-1:0]     back_qn;

  assign back_n  = state_n[back_ctx];
  assign back_qn = state_qn[back_ctx];

  always_comb begin
    if (host_write) begin
      t_bus  = {ctx_wr_data, ctx_wr_data[23:0]};
      p_bus  = {ctx_wr_data[27:0], ctx_wr_data};
      d_bus  = {ctx_wr_data[23:0], ctx_wr_data};
      n_bus  = ctx_wr_data[15:0];
      q_bus  = {ctx_wr_data[7:0], ctx_wr_data};
      qn_bus = {ctx_wr_data[7:0], ctx_wr_data};
    end else begin
      t_bus  = start_write ? {event_time, 24'b0} : back_result[T_BITS-1:0];
      p_bus  = start_write ? {start_interval, 48'b0} : back_result;
      d_bus  = start_write ? '0 : back_result[D_BITS-1:0];
      n_bus  = start_write ? event_count >> context_factor[front_ctx]
                           : back_n + (COUNT_BITS'(1) << back_shift);
      q_bus  = start_write ? state_qn[front_ctx] : back_qn;
      qn_bus = quotient;
    end
  end

  // Write enables, one per context and field group
  localparam int GROUPS = 11;

  logic [CONTEXTS-1:0] host_hit, start_hit, back_hit, quotient_hit;
  logic [CONTEXTS-1:0][GROUPS-1:0] group_write;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      host_hit[c]     = host_write && ctx_wr_sel == 3'(c);
      start_hit[c]    = start_write && front_ctx == 3'(c);
      back_hit[c]     = back_ctx == 3'(c);
      quotient_hit[c] = quotient_write && div_ctx == 3'(c);
      for (int g = 0; g < GROUPS; g++)
        group_write[c][g] = host_hit[c] && ctx_wr_field == 4'(g);
      group_write[c][0]  |= start_hit[c] || (back_hit[c] && back_stage[1]);
      group_write[c][1]  |= start_hit[c] || (back_hit[c] && back_stage[1]);
      group_write[c][2]  |= (start_hit[c] && start_measured) || (back_hit[c] && back_stage[2]);
      group_write[c][3]  |= (start_hit[c] && start_measured) || (back_hit[c] && back_stage[2]);
      group_write[c][4]  |= (start_hit[c] && start_measured) || (back_hit[c] && back_stage[3]);
      group_write[c][5]  |= (start_hit[c] && start_measured) || (back_hit[c] && back_stage[3]);
      group_write[c][6]  |= (start_hit[c] && start_running) || (back_hit[c] && back_stage[3]);
      group_write[c][7]  |= (start_hit[c] && start_running) || (back_hit[c] && back_stage[3]);
      group_write[c][8]  |= quotient_hit[c];
      group_write[c][9]  |= quotient_hit[c];
      group_write[c][10] |= start_hit[c] || (back_hit[c] && back_stage[3]);
    end
  end

  // Wide fields load from their bus on a gated clock, one gate per context and
  // field group, which saves a hold multiplexer on each of about 1,300 flops.
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic [GROUPS-1:0]     group_clk;
    logic [31:0]           t_high;
    logic [23:0]           t_low;
    logic [27:0]           p_high;
    logic [31:0]           p_low;
    logic [23:0]           d_high;
    logic [31:0]           d_low;
    logic [7:0]            q_high;
    logic [31:0]           q_low;
    logic [7:0]            qn_high;
    logic [31:0]           qn_low;
    logic [COUNT_BITS-1:0] n;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
      asrc_clock_gate u_gate (
        .clk        (clk),
        .enable     (group_write[c][g]),
        .test_enable(test_enable),
        .gclk       (group_clk[g])
      );
    end

    always_ff @(posedge group_clk[0] or negedge rst_n)
      if (!rst_n) t_high <= '0; else t_high <= t_bus[55:24];
    always_ff @(posedge group_clk[1] or negedge rst_n)
      if (!rst_n) t_low <= '0; else t_low <= t_bus[23:0];
    always_ff @(posedge group_clk[2] or negedge rst_n)
      if (!rst_n) p_high <= '0; else p_high <= p_bus[59:32];
    always_ff @(posedge group_clk[3] or negedge rst_n)
      if (!rst_n) p_low <= '0; else p_low <= p_bus[31:0];
    always_ff @(posedge group_clk[4] or negedge rst_n)
      if (!rst_n) d_high <= '0; else d_high <= d_bus[55:32];
    always_ff @(posedge group_clk[5] or negedge rst_n)
      if (!rst_n) d_low <= '0; else d_low <= d_bus[31:0];
    always_ff @(posedge group_clk[6] or negedge rst_n)
      if (!rst_n) q_high <= '0; else q_high <= q_bus[39:32];
    always_ff @(posedge group_clk[7] or negedge rst_n)
      if (!rst_n) q_low <= '0; else q_low <= q_bus[31:0];
    always_ff @(posedge group_clk[8] or negedge rst_n)
      if (!rst_n) qn_high <= '0; else qn_high <= qn_bus[39:32];
    always_ff @(posedge group_clk[9] or negedge rst_n)
      if (!rst_n) qn_low <= '0; else qn_low <= qn_bus[31:0];
    always_ff @(posedge group_clk[10] or negedge rst_n)
      if (!rst_n) n <= '0; else n <= n_bus;

    assign state_t[c]  = {t_high, t_low};
    assign state_p[c]  = {p_high, p_low};
    assign state_d[c]  = {d_high, d_low};
    assign state_q[c]  = {q_high, q_low};
    assign state_qn[c] = {qn_high, qn_low};
    assign state_n[c]  = n;
  end

  // Lock state and division requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_phase   <= '0;
      state_preset  <= '0;
      state_enable  <= '0;
      state_track   <= '0;
      state_good    <= '0;
      state_bad     <= '0;
      div_pending   <= '0;
      div_shift     <= '0;
      quotient_held <= 1'b0;
    end else begin
      quotient_held <= quotient_pending && back_stage[3];

      for (int c = 0; c < CONTEXTS; c++) begin
        if (host_hit[c] && ctx_wr_field == 4'd11) begin
          state_bad[c]    <= ctx_wr_data[30:28];
          state_phase[c]  <= ctx_wr_data[25:24];
          state_preset[c] <= ctx_wr_data[18];
          state_track[c]  <= ctx_wr_data[17];
          state_enable[c] <= ctx_wr_data[16];
          state_good[c]   <= ctx_wr_data[12:0];
        end

        if (start_hit[c]) begin
          state_phase[c] <= start_running ? RUNNING : 2'd1;
          if (start_running) begin
            div_pending[c] <= 1'b1;
            div_shift[c]   <= count_shift[c];
          end
        end

        if ((tick_apply && tick_apply_ctx == 3'(c) && tick_apply_bad >= 4'd4)
            || restart_apply[c]
            || (restart_far && front_ctx == 3'(c))
            || (back_hit[c] && back_stage[3] && back_restart)) begin
          state_phase[c]  <= 2'd0;
          state_preset[c] <= 1'b0;
          state_enable[c] <= 1'b0;
          state_track[c]  <= 1'b0;
          state_good[c]   <= '0;
          state_bad[c]    <= '0;
        end else if (tick_apply && tick_apply_ctx == 3'(c)) begin
          state_bad[c] <= tick_apply_bad[2:0];
        end else if (back_hit[c] && back_stage[3]) begin
          state_bad[c]    <= bad_next[2:0];
          state_enable[c] <= back_enable_next;
          state_track[c]  <= back_track_next;
          state_good[c]   <= back_good_next;
        end

        if (back_hit[c] && back_stage[3]) begin
          div_pending[c] <= 1'b1;
          div_shift[c]   <= back_shift;
        end

        if (quotient_hit[c]) begin
          div_pending[c] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host reads and status
  // ------------------------------------------------------------------

  logic [2:0] read_index;
  assign read_index = (ctx_rd_sel > 3'(HOUSE)) ? 3'(HOUSE) : ctx_rd_sel;

  always_comb begin
    ctx_rd_data = '0;
    if (ctx_rd_sel <= 3'(HOUSE)) begin
      unique case (ctx_rd_field)
        4'd0:  ctx_rd_data = state_t[read_index][55:24];
        4'd1:  ctx_rd_data = 32'(state_t[read_index][23:0]);
        4'd2:  ctx_rd_data = 32'(state_p[read_index][59:32]);
        4'd3:  ctx_rd_data = state_p[read_index][31:0];
        4'd4:  ctx_rd_data = 32'(signed'(state_d[read_index][55:32]));
        4'd5:  ctx_rd_data = state_d[read_index][31:0];
        4'd6:  ctx_rd_data = 32'(state_q[read_index][39:32]);
        4'd7:  ctx_rd_data = state_q[read_index][31:0];
        4'd8:  ctx_rd_data = 32'(state_qn[read_index][39:32]);
        4'd9:  ctx_rd_data = state_qn[read_index][31:0];
        4'd10: ctx_rd_data = {pd_count[read_index], state_n[read_index]};
        4'd11: ctx_rd_data = {1'b0, state_bad[read_index], 2'b00, state_phase[read_index], 5'b0,
                              state_preset[read_index], state_track[read_index],
                              state_enable[read_index], 3'b000, state_good[read_index]};
        4'd12: ctx_rd_data = pd_timestamp[read_index];
        default: ;
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_running[c] = state_phase[c] == RUNNING;
      ctx_enabled[c] = state_enable[c];
      ctx_track[c]   = state_track[c];
    end
  end

endmodule
