// Akeley-ASRC chip testbench
module akeley_asrc_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Register map
  localparam int REG_ID            = 'h00;
  localparam int REG_CONTROL       = 'h01;
  localparam int REG_STATUS        = 'h02;
  localparam int REG_IRQ_STATUS    = 'h03;
  localparam int REG_IRQ_ENABLE    = 'h04;
  localparam int REG_OVERRUN_COUNT = 'h05;
  localparam int REG_DROP_COUNT    = 'h06;
  localparam int REG_TIMEBASE      = 'h07;
  localparam int REG_LOCK_THR      = 'h08;
  localparam int REG_UNLOCK_THR    = 'h09;
  localparam int REG_ENABLE_COUNT  = 'h0A;
  localparam int REG_SWITCH_COUNT  = 'h0B;
  localparam int REG_GAIN_ACQ_K1   = 'h0C;
  localparam int REG_RATE_CLASS    = 'h12;
  localparam int REG_COEF_ADDR     = 'h14;
  localparam int REG_COEF_LO       = 'h15;
  localparam int REG_COEF_HI       = 'h16;
  localparam int REG_RATIO_0       = 'h18;
  localparam int REG_POSITION_0    = 'h20;
  localparam int REG_CONTEXT       = 'h30;

  localparam logic [31:0] ID_VALUE = 32'h4153_5243;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1F00;
  localparam logic [31:0] CONTROL_RUNNING = 32'h0000_1F01;
  localparam logic [31:0] STATE_LOCKED = 32'h0007_0000;

  localparam int FIELD_N = 10;
  localparam int FIELD_STATE = 11;
  localparam int FIELD_TSTAMP = 12;

  localparam int HOUSE = 4;
  localparam longint US = 1_000_000;
  localparam longint NS = 1_000;

  // Chip pins
  logic       mclk = 0;
  logic       reset_n = 0;
  logic [4:0] bclk = 0;
  logic [4:0] lrclk = 0;
  logic [3:0] sdata = 0;
  logic       spi_sck = 0;
  logic       spi_cs_n = 1;
  logic       spi_mosi = 0;
  logic       mute = 0;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [3:0] scan_in = 0;
  wire  [3:0] out_sdata;
  wire  [3:0] lock;
  wire  [3:0] scan_out;
  wire        spi_miso;
  wire        spi_irq;

  // Power-up
  // From a random start, the simulator keeps a flop at its start value when its asynchronous
  // reset is already low at time zero, while silicon clears it on the level. We hold the chip
  // in test mode with reset_n high for the first picosecond, because in test mode every domain
  // reset and the SPI shifter's reset follow reset_n directly, so all of them fall with an edge.
  bit power_up_release = 1;
  bit power_up_test = 1;

  initial begin
    #1 power_up_release = 0;
    #1 power_up_test = 0;
  end

  akeley_asrc dut (
    .mclk        (mclk),
    .reset_n     (reset_n | power_up_release),
    .in0_bclk    (bclk[0]),
    .in0_lrclk   (lrclk[0]),
    .in0_sdata   (sdata[0]),
    .in1_bclk    (bclk[1]),
    .in1_lrclk   (lrclk[1]),
    .in1_sdata   (sdata[1]),
    .in2_bclk    (bclk[2]),
    .in2_lrclk   (lrclk[2]),
    .in2_sdata   (sdata[2]),
    .in3_bclk    (bclk[3]),
    .in3_lrclk   (lrclk[3]),
    .in3_sdata   (sdata[3]),
    .house_bclk  (bclk[HOUSE]),
    .house_lrclk (lrclk[HOUSE]),
    .out_sdata   (out_sdata),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_irq     (spi_irq),
    .lock        (lock),
    .mute        (mute),
    .test_mode   (test_mode | power_up_test),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string  test_name;
  int     errors = 0;
  longint mclk_ps = 8680;
  longint sck_ps = 50000;
  bit     vector_mode = 0;
  longint first_release = -1;

  bit     finished = 0;

  // The read probe (tb/akeley_asrc_spi_probe.sv, which only tb/run_bench.sh builds) counts
  // the MCLK cycles from each SPI read request to the load of its read word
  bit     read_probe = 0;
  int     read_bound = -1;
  longint read_count = 0;
  int     read_worst = -1;
  longint read_file_count = 0;
  int     read_file_worst = -1;

  // The slot probe (tb/akeley_asrc_slot_probe.sv, also built by tb/run_bench.sh only)
  // fails on two frame writes of a decimated port into one slot, and counts the writes that
  // follow their port's previous one in the next cycle
  bit     slot_probe = 0;
  longint slot_follows = 0;

  task automatic fail(string message, bit always_show = 0);
    if (finished)
      return;
    errors++;
    if (errors <= 40 || always_show)
      $display("%0d ns: ERROR %s", $time / NS, message);
    else if (errors == 41)
      $display("further errors not printed");
  endtask

  task automatic wait_until(longint t);
    if (t > $time)
      #(t - $time);
  endtask

  task automatic finish_run(string figure_line = "");
    if (finished)
      return;
    finished = 1;
    if (figure_line != "")
      $display("%s", figure_line);
    if (read_probe && read_count > 0)
      $display("FIGURE read_word %0d bound %0d", read_worst, read_bound);
    $display("%s: %0d errors at %0d ns", test_name, errors, $time / NS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  longint watchdog_ps = 2_000 * US;

  initial begin
    #1;
    while ($time < watchdog_ps)
      wait_until(watchdog_ps);
    fail($sformatf("watchdog: %s still running", test_name));
    finish_run();
  end

  // MCLK, rising edges at 1 + k * period
  // The edge at 1 ps is left out, because the power-up reset falls then. An edge before the
  // reset would let the banks take a write from the random start of their enable flops.
  bit clocks_on = 0;
  bit count_request = 0;

  initial begin
    wait (clocks_on);
    wait_until(1 + mclk_ps);
    forever begin
      if (count_request)
        preset_counts();
      mclk = 1;
      #(mclk_ps / 2);
      mclk = 0;
      #(mclk_ps - mclk_ps / 2);
    end
  end

  always @(posedge reset_n)
    if (first_release < 0)
      first_release = $time;

  // ---------------------------------------------------------------------------
  // TDM ports 0 to 3 (inputs) and 4 (house)

  longint port_period [5] = '{default: 40690};
  longint port_start [5] = '{default: 0};
  longint port_delay [5] = '{default: 0};
  bit     port_on [5] = '{default: 0};
  bit     port_frames [5] = '{default: 0};
  longint gap_after [5][$];
  longint gap_length [5][$];
  longint port_shift [5] = '{default: 0};
  int     generation = 0;
  longint edge0_time [5][$];

  // Input samples: vectors or the directed stream
  logic [95:0] vector_in [longint];

  function automatic logic [23:0] stream_word(int p, longint frame, int channel);
    return 24'(((16 + 4 * p + channel) << 18) + 2 * (frame % 32768));
  endfunction

  function automatic logic [23:0] input_word(int p, longint frame, int channel);
    logic [95:0] words;
    if (frame < 1)
      return 0;
    if (!vector_mode)
      return stream_word(p, frame, channel);
    if (!vector_in.exists(frame * 4 + p))
      return 0;
    words = vector_in[frame * 4 + p];
    return words[channel * 24 +: 24];
  endfunction

  // Level of LRCLK and data for rising edge e
  task automatic drive_edge(int p, longint e);
    longint frame;
    int position;
    int slot;
    int bit_index;
    logic [23:0] word;
    lrclk[p] = port_frames[p] && e >= 128 && (e % 128) < 64;
    if (p == HOUSE)
      return;
    frame = (e - 1) / 128;
    position = int'((e - 1) % 128);
    slot = position / 32;
    bit_index = position % 32;
    if (!port_frames[p] || e < 1 || bit_index >= 24) begin
      sdata[p] = 0;
      return;
    end
    word = input_word(p, frame, slot);
    sdata[p] = word[23 - bit_index];
  endtask

  task automatic drive_port(int p, int own);
    longint k;
    longint rise;
    longint half;
    k = 0;
    half = port_period[p] / 2;
    drive_edge(p, 0);
    forever begin
      while (gap_after[p].size() > 0 && k == 128 * gap_after[p][0] + 64) begin
        port_shift[p] += gap_length[p][0];
        void'(gap_after[p].pop_front());
        void'(gap_length[p].pop_front());
      end
      rise = port_start[p] + k * port_period[p] + port_shift[p];
      wait_until(rise);
      if (generation != own)
        return;
      bclk[p] = 1;
      if (k > 0 && k % 128 == 0)
        edge0_time[p].push_back(rise);
      wait_until(rise + half);
      bclk[p] = 0;
      wait_until(rise + half + port_delay[p]);
      drive_edge(p, k + 1);
      k++;
    end
  endtask

  task automatic start_ports();
    for (int p = 0; p < 5; p++) begin
      automatic int q = p;
      automatic int own = generation;
      if (port_on[q])
        fork
          drive_port(q, own);
        join_none
    end
  endtask

  // Edge 0 of frame f, for planning (gaps already passed included)
  function automatic longint edge0_of(int p, longint frame);
    return port_start[p] + 128 * frame * port_period[p] + port_shift[p];
  endfunction

  function automatic longint frame_at(int p, longint t);
    return (t - port_start[p] - port_shift[p]) / (128 * port_period[p]);
  endfunction

  // Latest frame of port p whose edge 0 lies before t
  function automatic longint frame_before(int p, longint t);
    for (int i = edge0_time[p].size() - 1; i >= 0; i--)
      if (edge0_time[p][i] < t)
        return i + 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output capture at house BCLK rising edges

  event frame_done;

  task automatic capture_outputs(int own);
    bit previous_lrclk;
    int edge_index;
    longint frame;
    logic [383:0] words;
    logic [3:0] data;
    previous_lrclk = 0;
    edge_index = -1;
    frame = 0;
    words = 0;
    forever begin
      @(posedge bclk[HOUSE]);
      if (generation != own)
        return;
      data = out_sdata;
      if (lrclk[HOUSE] && !previous_lrclk) begin
        if (edge_index == 127 && data !== 4'b0 && frame_checked(frame))
          fail($sformatf("out_sdata %b in slot 3 bit 31 of frame %0d", data, frame));
        frame++;
        edge_index = 0;
        words = 0;
      end else if (edge_index >= 0 && edge_index < 127) begin
        int position;
        int slot;
        int bit_index;
        edge_index++;
        position = edge_index - 1;
        slot = position / 32;
        bit_index = position % 32;
        if (bit_index < 24) begin
          for (int p = 0; p < 4; p++)
            words[(p * 4 + slot) * 24 + 23 - bit_index] = data[p];
        end else if (data !== 4'b0 && frame_checked(frame)) begin
          fail($sformatf("out_sdata %b in slot %0d bit %0d of frame %0d", data, slot, bit_index, frame));
        end
        if (edge_index == 120) begin
          if (vector_mode)
            compare_vector_frame(frame, words);
          else
            check_stream_frame(frame, words);
          ->frame_done;
        end
      end
      previous_lrclk = lrclk[HOUSE];
    end
  endtask

  function automatic bit frame_checked(longint frame);
    return first_release >= 0 && frame >= 1 && frame <= edge0_time[HOUSE].size()
           && edge0_time[HOUSE][frame - 1] > first_release;
  endfunction

  task automatic wait_frames(int count);
    repeat (count) @(frame_done);
  endtask

  // ---------------------------------------------------------------------------
  // SPI master, mode 0

  longint last_rise = 0;
  longint cs_rise = 0;

  task automatic spi_transfer(bit read, int address, logic [31:0] write_data,
                              output logic [31:0] read_data, input int bits = -1);
    logic [47:0] shift;
    longint half;
    int count;
    half = sck_ps / 2;
    count = bits >= 0 ? bits : (read ? 48 : 40);
    shift = read ? {1'b1, 7'(address), 40'd0} : {1'b0, 7'(address), write_data, 8'd0};
    read_data = 0;
    spi_cs_n = 0;
    spi_mosi = shift[47];
    for (int i = 0; i < count; i++) begin
      #(half);
      if (read && i >= 16 && i < 48)
        read_data[47 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b outside the data phase, bit %0d of %s %02h", spi_miso, i,
                       read ? "read" : "write", address));
      spi_sck = 1;
      last_rise = $time;
      #(half);
      spi_sck = 0;
      spi_mosi = (i + 1 < 48) ? shift[46 - i] : 1'b0;
    end
    #(half);
    spi_cs_n = 1;
    spi_mosi = 0;
    cs_rise = $time;
  endtask

  // The spi_cs_n multicycle to the falling-edge MISO register rests on this part of
  // the protocol: SCK is low when CS falls, and no falling SCK edge comes within
  // 35 ns (10 ns setup and half a 20 MHz period) of the fall.
  longint cs_fall = 0;

  always @(negedge spi_cs_n) begin
    cs_fall = $time;
    if (!test_mode && spi_sck !== 1'b0)
      fail("spi_sck high when spi_cs_n falls");
  end

  always @(negedge spi_sck) begin
    if (!test_mode && spi_cs_n === 1'b0 && $time - cs_fall < 35 * NS)
      fail($sformatf("falling SCK edge %0d ps after spi_cs_n fell", $time - cs_fall));
  end

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    wait_until(cs_rise + 150 * NS);
    spi_transfer(0, address, data, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    wait_until(cs_rise + 150 * NS);
    spi_transfer(1, address, 0, data);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h mask %08h", what, address, data,
                     expected, mask));
  endtask

  // Write whose 40th SCK rising edge falls at time t
  task automatic reg_write_at(longint t, int address, logic [31:0] data);
    logic [31:0] unused;
    longint start;
    start = t - sck_ps / 2 - 39 * sck_ps;
    if (start < cs_rise + 100 * NS)
      fail($sformatf("bench: write to %02h planned for %0d ns overlaps the previous transfer", address, t / NS));
    wait_until(start);
    spi_transfer(0, address, data, unused);
  endtask

  function automatic int context_address(int c, int field);
    return REG_CONTEXT + 16 * c + field;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector player

  typedef struct {
    longint t;
    bit read;
    bit run;
    int address;
    logic [31:0] data;
    logic [31:0] mask;
  } spi_record_t;

  typedef struct {
    longint t;
    int pin;
    bit value;
  } pin_record_t;

  typedef struct {
    longint t;
    logic [3:0] value;
  } lock_record_t;

  spi_record_t  spi_records [$];
  pin_record_t  pin_records [$];
  lock_record_t lock_records [$];
  logic [383:0] vector_out [longint];
  logic [3:0]   vector_enable [longint];
  bit           vector_compared [longint];
  longint       vector_end = -1;
  longint       run_rise = -1;
  int           figure_frames = 0;
  longint       figure_cycles = -1;
  int           full_frames = 0;
  bit           show_reads = 0;
  string        current_file = "";
  bit           trace = 0;

  // Whole-frame comparison (compare whole <lag>)
  int           whole_lag = -1;
  longint       whole_last = -1;
  bit           whole_seen [longint];
  int           whole_late [$];
  int           whole_none = 0;
  int           whole_repeats = 0;
  logic [383:0] whole_previous = 0;

  // Word-clock count preset
  // The chip has no register for the counts, and the bench must not reach inside the chip,
  // whose netlists have no counter by that name. So MCLK runs at 100 ps for a while, with
  // every context disabled, and each port's LRCLK gives the preset number of rising edges,
  // one every 5 fast cycles so that the loop's event queue keeps up. Host writes to a
  // context wait for an empty queue, so the edges pause around the end of every SPI write.
  // The fast cycles are padded until they exceed the slow cycles they replace by a multiple
  // of 2048, which shifts every later timestamp by that much and keeps the tick phase.
  localparam longint PRESET_MCLK_PS = 100;
  localparam int     PRESET_EDGE_CYCLES = 5;

  bit     count_set [4] = '{default: 0};
  longint count_value [4] = '{default: 0};
  longint count_limit = 0;
  longint count_from = 0;
  longint count_to = 0;

  function automatic bit near_spi_write(longint t);
    foreach (spi_records[i])
      if (!spi_records[i].read) begin
        longint last_edge;
        last_edge = spi_records[i].t + sck_ps / 2 + 39 * sck_ps;
        if (t >= last_edge - 20 * NS && t <= last_edge + 150 * NS)
          return 1;
      end
    return 0;
  endfunction

  task automatic preset_counts();
    longint most;
    longint edges;
    longint fast;
    longint slow;
    int phase;
    int drain;
    most = 0;
    for (int p = 0; p < 4; p++)
      if (count_set[p] && count_value[p] > most)
        most = count_value[p];
    count_from = $time;
    edges = 0;
    phase = 0;
    fast = 0;
    while (edges < most) begin
      mclk = 1;
      #(PRESET_MCLK_PS / 2);
      mclk = 0;
      if (phase > 0 || !near_spi_write($time)) begin
        phase = (phase + 1) % PRESET_EDGE_CYCLES;
        if (phase == 0)
          edges++;
      end
      for (int p = 0; p < 4; p++)
        if (count_set[p])
          lrclk[p] = phase >= 2 && edges < count_value[p];
      #(PRESET_MCLK_PS / 2);
      fast++;
    end

    // Drain, then pad
    drain = 0;
    slow = (fast * PRESET_MCLK_PS + mclk_ps - 1) / mclk_ps;
    while (drain < 600 || (fast - slow) % 2048 != 0) begin
      mclk = 1;
      #(PRESET_MCLK_PS / 2);
      mclk = 0;
      #(PRESET_MCLK_PS / 2);
      fast++;
      drain++;
      slow = (fast * PRESET_MCLK_PS + mclk_ps - 1) / mclk_ps;
    end
    count_to = count_from + slow * mclk_ps;
    if (count_to > count_limit)
      fail($sformatf("bench: count preset from %0d ns to %0d ns runs past %0d ns", count_from / NS, count_to / NS,
                     count_limit / NS));
    wait_until(count_to);
    count_request = 0;
  endtask

  task automatic read_vectors(string path, longint offset);
    int fd;
    string line;
    string keyword;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      keyword = "";
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s", keyword);
      if (count < 1)
        continue;
      case (keyword)
        "mclk": void'($sscanf(line, "mclk %d", mclk_ps));
        "sck": void'($sscanf(line, "sck %d", sck_ps));
        "port": begin
          int p;
          longint period, start, delay;
          void'($sscanf(line, "port %d %d %d %d", p, period, start, delay));
          port_period[p] = period;
          port_start[p] = start + offset;
          port_delay[p] = delay;
          port_on[p] = 1;
          port_frames[p] = 1;
          if (delay >= period / 2 || period % 4 != 0)
            fail($sformatf("bench: unsupported port record: %s", line));
        end
        "count": begin
          int p;
          longint value;
          void'($sscanf(line, "count %d %d", p, value));
          if (p < 0 || p > 3 || value < 0 || value > 65535)
            fail($sformatf("bench: unsupported count record: %s", line));
          else begin
            count_set[p] = 1;
            count_value[p] = value;
          end
        end
        "compare": begin
          string kind;
          int lag;
          kind = "";
          lag = -1;
          void'($sscanf(line, "compare %s %d", kind, lag));
          if (kind != "whole" || lag < 0)
            fail($sformatf("bench: unsupported compare record: %s", line));
          else
            whole_lag = lag;
        end
        "gap": begin
          int p;
          longint after, length;
          void'($sscanf(line, "gap %d %d %d", p, after, length));
          gap_after[p].push_back(after);
          gap_length[p].push_back(length);
        end
        "in": begin
          int p;
          longint frame;
          logic [23:0] c0, c1, c2, c3;
          void'($sscanf(line, "in %d %d %h %h %h %h", p, frame, c0, c1, c2, c3));
          vector_in[frame * 4 + p] = {c3, c2, c1, c0};
        end
        "spi": begin
          spi_record_t record;
          string kind;
          string flag;
          int fields;
          record.run = 0;
          record.mask = '1;
          void'($sscanf(line, "spi %d %s", record.t, kind));
          if (kind == "r") begin
            record.read = 1;
            void'($sscanf(line, "spi %d r %h %h %h", record.t, record.address, record.data, record.mask));
          end else begin
            record.read = 0;
            flag = "";
            fields = $sscanf(line, "spi %d w %h %h %s", record.t, record.address, record.data, flag);
            record.run = fields == 4 && flag == "run";
          end
          record.t += offset;
          spi_records.push_back(record);
        end
        "pin": begin
          pin_record_t record;
          string name;
          int value;
          void'($sscanf(line, "pin %d %s %d", record.t, name, value));
          record.value = value[0];
          if (name == "reset_n")
            record.pin = 0;
          else if (name == "mute")
            record.pin = 1;
          else
            fail($sformatf("bench: unknown pin in %s", line));
          record.t += offset;
          pin_records.push_back(record);
        end
        "lock": begin
          lock_record_t record;
          void'($sscanf(line, "lock %d %h", record.t, record.value));
          record.t += offset;
          lock_records.push_back(record);
        end
        "out": begin
          longint frame;
          logic [3:0] enable;
          logic [23:0] w [16];
          logic [383:0] packed_words;
          void'($sscanf(line, "out %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", frame, enable,
                        w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8], w[9], w[10], w[11], w[12],
                        w[13], w[14], w[15]));
          for (int i = 0; i < 16; i++)
            packed_words[i * 24 +: 24] = w[i];
          vector_out[frame] = packed_words;
          vector_enable[frame] = enable;
        end
        "end": begin
          void'($sscanf(line, "end %d", vector_end));
          vector_end += offset;
        end
        default: fail($sformatf("bench: unknown record: %s", line));
      endcase
    end
    $fclose(fd);
    spi_records.sort(r) with (r.t);
    pin_records.sort(r) with (r.t);
    lock_records.sort(r) with (r.t);
    if (vector_end <= offset)
      fail($sformatf("%s has no end record", path));
  endtask

  task automatic compare_vector_frame(longint frame, logic [383:0] words);
    if (!vector_out.exists(frame))
      return;
    vector_compared[frame] = 1;
    if (whole_lag >= 0) begin
      compare_whole_frame(frame, words);
      return;
    end
    if (words !== vector_out[frame]) begin
      for (int i = 0; i < 16; i++)
        if (words[i * 24 +: 24] !== vector_out[frame][i * 24 +: 24])
          fail($sformatf("%s: output frame %0d port %0d channel %0d: %06h, expected %06h", current_file, frame, i / 4, i % 4,
                         words[i * 24 +: 24], vector_out[frame][i * 24 +: 24]));
      return;
    end
    count_matched_frame(frame, words);
  endtask

  // Output frame f must carry one whole result of the frames f - lag to f, and never one
  // older than the result of the frame before. A result that reached the transmitter after
  // its frame start plays late, and the one after it may then never play.
  function automatic bit result_has(longint k, logic [383:0] words, int first_word = 0, int count = 16);
    logic [383:0] result;
    if (!vector_out.exists(k))
      return 0;
    result = vector_out[k];
    for (int i = first_word; i < first_word + count; i++)
      if (result[i * 24 +: 24] !== words[i * 24 +: 24])
        return 0;
    return 1;
  endfunction

  task automatic compare_whole_frame(longint frame, logic [383:0] words);
    longint first;
    longint found;
    longint latest;
    first = frame - whole_lag;
    if (whole_last > first)
      first = whole_last;
    found = -1;
    for (longint k = first; k <= frame && found < 0; k++)
      if (result_has(k, words))
        found = k;
    if (trace)
      $display("%0d ns: output frame %0d carries the result of frame %0d", $time / NS, frame, found);
    if (found < 0) begin
      whole_none++;
      fail($sformatf("%s: output frame %0d is none of the results of frames %0d to %0d%s", current_file, frame, first,
                     frame, word_sources(frame, words)));
      whole_previous = words;
      return;
    end

    // The order is kept with the oldest of equal results (zero frames after reset), but
    // all of them count as played and the lag is counted from the newest
    latest = found;
    for (longint k = found; k <= frame; k++)
      if (result_has(k, words)) begin
        whole_seen[k] = 1;
        latest = k;
      end
    while (whole_late.size() <= frame - latest)
      whole_late.push_back(0);
    whole_late[frame - latest]++;
    if (words === whole_previous && vector_out.exists(frame - 1) && !result_has(frame - 1, vector_out[frame]))
      whole_repeats++;
    whole_previous = words;
    whole_last = found;
    count_matched_frame(found, words);
  endtask

  // Ports whose words come from more than one result, each word with the frame of the
  // nearest result that has it in that place (-1 for none)
  function automatic string word_sources(longint frame, logic [383:0] words);
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      string port_text;
      bit single;
      single = 0;
      for (longint k = frame - whole_lag - 1; k <= frame + whole_lag + 1; k++)
        if (result_has(k, words, 4 * p, 4))
          single = 1;
      if (single)
        continue;
      port_text = "";
      for (int c = 0; c < 4; c++) begin
        longint source;
        source = -1;
        for (int distance = 0; distance <= whole_lag + 1 && source < 0; distance++)
          if (result_has(frame - distance, words, 4 * p + c, 1))
            source = frame - distance;
          else if (result_has(frame + distance, words, 4 * p + c, 1))
            source = frame + distance;
        port_text = {port_text, $sformatf(" %06h (%0d)", words[(p * 4 + c) * 24 +: 24], source)};
      end
      text = {text, $sformatf(", port %0d%s", p, port_text)};
    end
    return text;
  endfunction

  task automatic report_whole_frames();
    int skipped;
    string late;
    skipped = 0;
    foreach (vector_out[k])
      if (k < whole_last && !whole_seen.exists(k))
        skipped++;
    late = "";
    for (int lag = 1; lag < whole_late.size(); lag++)
      late = {late, $sformatf(", %0d late by %0d", whole_late[lag], lag)};
    $display("%s: output frames compared whole, %0d on time%s, %0d repeating the frame before, %0d results never played, %0d matching no result",
             current_file, whole_late.size() > 0 ? whole_late[0] : 0, late, whole_repeats, skipped, whole_none);
  endtask

  task automatic count_matched_frame(longint frame, logic [383:0] words);
    bit every_channel;
    every_channel = vector_enable[frame] == 4'hF;
    for (int i = 0; i < 16; i++)
      if (words[i * 24 +: 24] == 0)
        every_channel = 0;
    if (every_channel)
      full_frames++;
    if (vector_enable[frame] == 4'hF && run_rise >= 0) begin
      figure_frames++;
      if (figure_frames == 64)
        figure_cycles = ($time - run_rise + mclk_ps / 2) / mclk_ps;
    end
  endtask

  task automatic play_spi_records();
    foreach (spi_records[i]) begin
      logic [31:0] data;
      spi_record_t record;
      record = spi_records[i];
      if ($time > record.t || record.t < cs_rise + 100 * NS)
        fail($sformatf("bench: SPI record at %0d ns overlaps the previous transfer", record.t / NS));
      wait_until(record.t);
      spi_transfer(record.read, record.address, record.data, data);
      if (record.run)
        run_rise = last_rise;
      if (record.read && show_reads)
        $display("%0d ns: read %02h = %08h", record.t / NS, record.address, data);
      if (record.read && (data & record.mask) !== (record.data & record.mask))
        fail($sformatf("%s: SPI read of %02h at %0d ns: %08h, expected %08h mask %08h", current_file, record.address,
                       record.t / NS, data, record.data, record.mask));
    end
  endtask

  // The preset runs after the write that clears CONTROL has taken effect, and must end
  // before the next CONTROL write and before any port starts
  task automatic plan_count_preset();
    longint start;
    if (!(count_set[0] || count_set[1] || count_set[2] || count_set[3]))
      return;
    start = -1;
    count_limit = vector_end;
    foreach (spi_records[i])
      if (!spi_records[i].read && spi_records[i].address == REG_CONTROL) begin
        if (start < 0 && spi_records[i].data == 0)
          start = spi_records[i].t + 40 * sck_ps + 1 * US;
        else if (start >= 0 && spi_records[i].t < count_limit)
          count_limit = spi_records[i].t;
      end
    for (int p = 0; p < 5; p++)
      if (port_on[p] && port_start[p] < count_limit)
        count_limit = port_start[p];
    count_limit -= 1 * US;
    if (start < 0) begin
      fail($sformatf("bench: %s presets counts but never clears CONTROL", current_file));
      return;
    end
    fork
      begin
        wait_until(start);
        count_request = 1;
        wait (!count_request);
        $display("%s: word-clock counts preset from %0d ns to %0d ns", current_file, count_from / NS, count_to / NS);
        check_preset_counts();
      end
    join_none
  endtask

  // The outputs do not show a count that is off by a multiple of the rate, so the counts
  // are read back (context field n, bits 31:16) in a gap of the file's SPI records
  // before any port starts
  task automatic check_preset_counts();
    longint from;
    longint first_edge;
    longint need;
    logic [31:0] value;
    need = 4 * (48 * sck_ps + 300 * NS);
    from = count_to + 200 * NS;
    foreach (spi_records[i])
      if (spi_records[i].t + 49 * sck_ps + 300 * NS > from && spi_records[i].t < from + need + 300 * NS)
        from = spi_records[i].t + 49 * sck_ps + 300 * NS;
    first_edge = vector_end;
    for (int p = 0; p < 5; p++)
      if (port_on[p] && port_start[p] + 127 * port_period[p] < first_edge)
        first_edge = port_start[p] + 127 * port_period[p];
    if (from + need > first_edge - 1 * US) begin
      fail($sformatf("bench: %s leaves no gap to read the preset counts back", current_file), 1);
      return;
    end
    wait_until(from);
    for (int p = 0; p < 4; p++)
      if (count_set[p]) begin
        reg_read(context_address(p, FIELD_N), value);
        if (longint'(value[31:16]) != count_value[p])
          fail($sformatf("%s: port %0d count %0d after the preset, expected %0d", current_file, p, value[31:16],
                         count_value[p]), 1);
      end
  endtask

  task automatic play_pin_records(longint offset);
    bit early_reset;
    early_reset = 0;
    foreach (pin_records[i])
      if (pin_records[i].pin == 0 && pin_records[i].t <= offset + 2 * US)
        early_reset = 1;
    if (!early_reset)
      fork
        begin
          wait_until(offset + 2 * US);
          reset_n = 1;
        end
      join_none
    foreach (pin_records[i]) begin
      wait_until(pin_records[i].t);
      if (pin_records[i].pin == 0)
        reset_n = pin_records[i].value;
      else
        mute = pin_records[i].value;
    end
  endtask

  task automatic play_lock_records();
    foreach (lock_records[i]) begin
      wait_until(lock_records[i].t);
      if (lock !== lock_records[i].value)
        fail($sformatf("%s: lock %h, expected %h", current_file, lock, lock_records[i].value));
    end
  endtask

  // Files named in +vectors=a,b,c play one after another, each from its own reset
  // at a multiple of the MCLK period, with every port stopped in between. The coefficient
  // banks keep what a file wrote over SPI, so a file that rewrites entries (r6) goes last.
  task automatic play_vectors(string names);
    string files [$];
    string name;
    longint offset;
    vector_mode = 1;
    name = "";
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        files.push_back(name);
        name = "";
      end else begin
        name = {name, string'(names[i])};
      end
    offset = 0;
    watchdog_ps = 100_000 * US;
    clocks_on = 1;
    foreach (files[n]) begin
      play_one_file(files[n], offset);
      offset = ((vector_end + 10 * US) / mclk_ps + 1) * mclk_ps;
      generation++;
      bclk = 0;
      lrclk = 0;
      sdata = 0;
      reset_n = 0;
      wait_until(offset);
    end
    if (figure_cycles < 0 && test_name == "workload")
      fail($sformatf("only %0d enabled frames matched, 64 needed for the figure", figure_frames));
    finish_run(figure_cycles >= 0 && test_name == "workload" ? $sformatf("FIGURE cycles %0d", figure_cycles) : "");
  endtask

  task automatic play_one_file(string name, longint offset);
    for (int p = 0; p < 5; p++) begin
      port_on[p] = 0;
      port_frames[p] = 0;
      port_shift[p] = 0;
      gap_after[p].delete();
      gap_length[p].delete();
      edge0_time[p].delete();
    end
    vector_in.delete();
    vector_out.delete();
    vector_enable.delete();
    vector_compared.delete();
    spi_records.delete();
    pin_records.delete();
    lock_records.delete();
    count_set = '{default: 0};
    full_frames = 0;
    whole_lag = -1;
    whole_last = -1;
    whole_seen.delete();
    whole_late.delete();
    whole_none = 0;
    whole_repeats = 0;
    whole_previous = 0;
    busy_worst = -1;
    busy_frames = 0;
    busy_overrun = 0;
    read_file_count = 0;
    read_file_worst = -1;
    slot_follows = 0;
    first_release = -1;
    reset_n = 0;
    current_file = name;
    read_vectors({"tests/cases/", name, ".vec"}, offset);
    watchdog_ps = vector_end + 200 * US;
    plan_count_preset();
    start_ports();
    fork
      capture_outputs(generation);
      play_spi_records();
      play_pin_records(offset);
      play_lock_records();
    join_none
    wait_until(vector_end);
    foreach (vector_out[frame])
      if (!vector_compared.exists(frame))
        fail($sformatf("%s: output frame %0d was not captured before the end", name, frame));
    $display("%s: %0d output frames compared", name, vector_compared.num());
    if (read_probe)
      $display("%s: %0d SPI reads, read word loaded at most %0d MCLK cycles after the request", name,
               read_file_count, read_file_worst);
    if (slot_probe)
      $display("%s: %0d frame writes one cycle after their port's previous one", name, slot_follows);
    // Each port's receiver reset is set while its frame waits behind an S2 pass
    if (slot_probe && name == "rxreset_wait" && slot_follows < 4)
      fail($sformatf("%s: %0d frame writes followed their port's previous one, 4 expected", name, slot_follows), 1);
    if (whole_lag >= 0)
      report_whole_frames();
    if (name.len() >= 12 && name.substr(0, 11) == "workload_dec")
      check_decimated_load(name);
  endtask

  // Decimated workloads
  // With +busy the scheduler probe (tb/akeley_asrc_busy.sv, which only tb/run_bench.sh
  // builds, because the sign-off's bench may not reach inside the chip) reports the cycles
  // from each house event to its frame's completion.
  bit     busy_wanted = 0;
  bit     busy_probe = 0;
  longint busy_worst = -1;
  longint busy_frames = 0;
  bit     busy_overrun = 0;

  // House frame at +1,000 ppm in whole cycles, less the 39 cycles the half index needs to
  // reach house_bclk. At 44.1 kHz the frame is 2,612.24 cycles, 2,609 at +1,000 ppm, so 2,570.
  function automatic longint busy_budget();
    real rate;
    rate = 1.0e12 / (128.0 * real'(port_period[HOUSE]));
    if (rate > 94000.0 && rate < 98000.0)
      return 1159;
    if (rate > 47000.0 && rate < 49000.0)
      return 2358;
    if (rate > 43500.0 && rate < 44700.0)
      return 2570;
    return -1;
  endfunction

  task automatic check_decimated_load(string name);
    logic [15:0] overruns;
    logic [15:0] drops;
    longint budget;
    read_counts(overruns, drops);
    $display("%s: OVERRUN_COUNT %0d, DROP_COUNT %0d, %0d frames with all 16 channels", name, overruns, drops,
             full_frames);
    if (overruns != 0)
      fail($sformatf("%s: OVERRUN_COUNT %0d, expected 0", name, overruns), 1);
    if (drops != 0)
      fail($sformatf("%s: DROP_COUNT %0d, expected 0", name, drops), 1);
    if (full_frames < 64)
      fail($sformatf("%s: only %0d matched frames carry all 16 channels, 64 needed", name, full_frames), 1);
    if (!busy_wanted) begin
      $display("%s: engine busy cycles not measured in this build", name);
      return;
    end
    budget = busy_budget();
    if (!busy_probe || busy_frames == 0 || budget < 0) begin
      fail($sformatf("%s: no busy figure (probe %0d, %0d frames, budget %0d)", name, busy_probe, busy_frames, budget), 1);
      return;
    end
    $display("FIGURE busy %0d budget %0d", busy_worst, budget);
    if (busy_worst > budget || busy_overrun)
      fail($sformatf("%s: engine busy for %0d cycles of a house frame, budget %0d%s", name, busy_worst, budget,
                     busy_overrun ? ", and a house event came while it was busy" : ""), 1);
  endtask

  // ---------------------------------------------------------------------------
  // Directed stream checks

  typedef enum int {
    MODE_OFF,      // not judged
    MODE_LOOSE,    // any whole frame: zero, full, partial or a repeat
    MODE_EXACT,    // zero, the expected full frame, a partial frame of the expected samples, or a repeat
    MODE_STRICT,   // the expected full frame
    MODE_ZERO,     // all words zero
    MODE_FULL      // a full frame, any samples
  } mode_t;

  typedef enum int {KIND_ZERO, KIND_FULL, KIND_PARTIAL, KIND_BAD} kind_t;

  typedef struct {
    longint from;
    longint to;
    int ports;
    mode_t mode;
  } window_t;

  mode_t   port_mode [4] = '{default: MODE_OFF};
  window_t windows [$];
  longint  sample_offset [4] = '{default: 0};
  bit      check_lock = 0;
  logic [3:0] lock_expected = 4'hF;
  bit      same_positions = 0;
  bit      record_presence = 0;
  int      presence [4][longint];
  longint  quiet_from [$];
  longint  quiet_to [$];
  logic [383:0] previous_words = 0;
  int      repeated_frames = 0;
  int      kind_count [4][4] = '{default: '{default: 0}};
  int      last_value [4] = '{default: 0};
  bit      last_full [4] = '{default: 0};

  // A full port frame averages two samples of one channel, a partial one has one of
  // them zero: word = tag << 18 + fa + fb, or tag << 17 + f, with tag = 16 + 4p + c.
  function automatic kind_t classify(int p, logic [383:0] words, output int value);
    logic [23:0] word;
    bit zero;
    bit full;
    bit partial;
    int full_value;
    int partial_value;
    zero = 1;
    full = 1;
    partial = 1;
    full_value = -1;
    partial_value = -1;
    for (int c = 0; c < 4; c++) begin
      word = words[(p * 4 + c) * 24 +: 24];
      if (word != 0)
        zero = 0;
      if (int'(word >> 18) != 16 + 4 * p + c || (c > 0 && int'(word[17:0]) != full_value))
        full = 0;
      if (int'(word >> 17) != 16 + 4 * p + c || (c > 0 && int'(word[16:0]) != partial_value))
        partial = 0;
      if (c == 0) begin
        full_value = int'(word[17:0]);
        partial_value = int'(word[16:0]);
      end
    end
    value = 0;
    if (zero)
      return KIND_ZERO;
    if (full) begin
      value = full_value;
      return KIND_FULL;
    end
    if (partial) begin
      value = partial_value;
      return KIND_PARTIAL;
    end
    return KIND_BAD;
  endfunction

  function automatic mode_t mode_for(int p, longint frame);
    longint start;
    mode_t mode;
    mode = port_mode[p];
    if (frame < 1 || frame > edge0_time[HOUSE].size())
      return mode;
    start = edge0_time[HOUSE][frame - 1];
    foreach (windows[i])
      if (windows[i].ports[p] && start >= windows[i].from && start < windows[i].to)
        mode = windows[i].mode;
    return mode;
  endfunction

  task automatic note_presence(int p, longint frame, int state);
    if (frame < 1)
      return;
    if (presence[p].exists(frame) && presence[p][frame] != state)
      fail($sformatf("port %0d input frame %0d seen %s earlier and %s now", p, frame,
                     presence[p][frame] == 1 ? "present" : "absent", state == 1 ? "present" : "absent"));
    presence[p][frame] = state;
  endtask

  task automatic check_stream_frame(longint frame, logic [383:0] words);
    string names [6] = '{"off", "loose", "exact", "strict", "zero", "full"};
    string kinds [4] = '{"zero", "full", "partial", "bad"};
    int common;
    bit common_set;
    common_set = 0;
    common = 0;
    if (!frame_checked(frame) || frame < 2) begin
      previous_words = words;
      return;
    end
    for (int p = 0; p < 4; p++) begin
      mode_t mode;
      kind_t kind;
      int value;
      bit repeat_frame;
      longint newest;
      longint fa;
      int expected;
      bit ok;
      mode = mode_for(p, frame);
      kind = classify(p, words, value);
      kind_count[p][kind]++;
      if (trace && p == 0)
        $display("output frame %0d port 0: %s value %0d in %s mode", frame, kinds[kind], value, names[mode]);
      repeat_frame = words[p * 96 +: 96] === previous_words[p * 96 +: 96];
      newest = frame_before(p, edge0_time[HOUSE][frame - 2]);
      fa = newest + sample_offset[p] - 65;
      expected = int'(2 * fa - 1);
      case (mode)
        MODE_OFF: ok = 1;
        MODE_LOOSE: ok = kind != KIND_BAD || repeat_frame;
        MODE_EXACT: ok = kind == KIND_ZERO || (kind == KIND_FULL && value == expected)
                         || (kind == KIND_PARTIAL && (value == fa || value == fa - 1)) || repeat_frame;
        MODE_STRICT: ok = kind == KIND_FULL && value == expected;
        MODE_ZERO: ok = kind == KIND_ZERO;
        MODE_FULL: ok = kind == KIND_FULL;
        default: ok = 0;
      endcase
      if (!ok) begin
        fail($sformatf("output frame %0d port %0d: %s frame (value %0d, expected %0d) in %s mode: %06h %06h %06h %06h",
                       frame, p, kinds[kind], value, expected, names[mode], words[p * 96 +: 24],
                       words[p * 96 + 24 +: 24], words[p * 96 + 48 +: 24], words[p * 96 + 72 +: 24]));
      end
      if (record_presence && mode != MODE_OFF && (!repeat_frame || kind == KIND_ZERO)) begin
        if (kind == KIND_FULL && value == expected) begin
          note_presence(p, fa, 1);
          note_presence(p, fa - 1, 1);
        end else if (kind == KIND_PARTIAL) begin
          note_presence(p, value, 1);
          note_presence(p, value == fa ? fa - 1 : fa, 2);
        end else if (kind == KIND_ZERO && !quiet(edge0_time[HOUSE][frame - 2])) begin
          note_presence(p, fa, 2);
          note_presence(p, fa - 1, 2);
        end
      end
      if (same_positions && mode == MODE_FULL && kind == KIND_FULL) begin
        if (common_set && value != common)
          fail($sformatf("output frame %0d: port %0d carries samples %0d, port 0 %0d (torn frame)", frame, p,
                         value, common));
        if (last_full[p] && value < last_value[p])
          fail($sformatf("output frame %0d port %0d: samples went back from %0d to %0d", frame, p,
                         last_value[p], value));
        common = value;
        common_set = 1;
      end
      last_full[p] = kind == KIND_FULL;
      last_value[p] = value;
    end
    if (words === previous_words)
      repeated_frames++;
    previous_words = words;
    if (check_lock && lock !== lock_expected)
      fail($sformatf("lock %h at output frame %0d, expected %h", lock, frame, lock_expected));
  endtask

  // A zero frame tells nothing about the samples while RX_RESET may have gated the port
  function automatic bit quiet(longint event_time);
    foreach (quiet_from[i])
      if (event_time >= quiet_from[i] && event_time < quiet_to[i])
        return 1;
    return 0;
  endfunction

  task automatic set_mode(int ports, mode_t mode);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        port_mode[p] = mode;
  endtask

  task automatic add_window(longint from, longint to, int ports, mode_t mode);
    window_t window;
    window.from = from;
    window.to = to;
    window.ports = ports;
    window.mode = mode;
    windows.push_back(window);
  endtask

  // ---------------------------------------------------------------------------
  // Directed setup

  // All ports at 192 kHz; the house frame starts a quarter frame after the inputs'
  task automatic configure_stream(longint skew, longint house_period = 40690);
    for (int p = 0; p < 5; p++) begin
      port_period[p] = 40690;
      port_delay[p] = 10 * NS;
      port_on[p] = 1;
      port_frames[p] = 1;
      port_start[p] = 1 * US - p * skew;
    end
    port_start[HOUSE] = 1 * US + 32 * 40690;
    port_period[HOUSE] = house_period;
    for (int p = 0; p < 4; p++)
      port_mode[p] = MODE_LOOSE;
  endtask

  task automatic start_directed(longint limit);
    watchdog_ps = limit;
    clocks_on = 1;
    start_ports();
    fork
      capture_outputs(generation);
    join_none
  endtask

  task automatic chip_reset(longint length);
    reset_n = 0;
    #(length);
    reset_n = 1;
  endtask

  // Loop period of context c in 12.48 cycles
  function automatic logic [59:0] context_period(int c);
    logic [127:0] frame;
    frame = 128'(128 * port_period[c]) << 48;
    return 60'(frame / 128'(mclk_ps));
  endfunction

  // Contexts preset, locked and tracking at rate class 0, then RUN
  task automatic bring_up(int offset, int enable_count = -1, int switch_count = -1);
    logic [31:0] status;
    bit running;
    reg_write(REG_CONTROL, 0);
    for (int c = 0; c < 5; c++) begin
      logic [59:0] period;
      period = context_period(c);
      reg_write(context_address(c, 2), 32'(period[59:32]));
      reg_write(context_address(c, 3), period[31:0]);
      reg_write(context_address(c, FIELD_STATE), STATE_LOCKED);
    end
    if (enable_count >= 0)
      reg_write(REG_ENABLE_COUNT, enable_count);
    if (switch_count >= 0)
      reg_write(REG_SWITCH_COUNT, switch_count);
    reg_write(REG_CONTROL, CONTROL_RUNNING);
    running = 0;
    for (int i = 0; i < 20 && !running; i++) begin
      reg_read(REG_STATUS, status);
      running = status[14:0] == 15'h7FFF;
    end
    if (!running)
      fail($sformatf("contexts not running and locked after bring-up, STATUS %08h", status));
    if (offset > 0)
      shift_positions(4'hF, offset);
  endtask

  // Move the kernel of the given ports forward by writing n = count + offset, so the
  // box taps read samples 65 - offset and 66 - offset frames old. Each write lands
  // mid-frame, away from the port's word clock events.
  task automatic shift_positions(int ports, int offset);
    longint frame;
    logic [31:0] value;
    int first;
    logic [15:0] n;
    logic [15:0] count;
    int step;
    first = 0;
    while (!ports[first])
      first++;
    frame = frame_at(first, $time) + 1;
    wait_until(edge0_of(first, frame) + 2500 * NS);
    reg_read(context_address(first, FIELD_N), value);
    n = value[15:0];
    count = value[31:16];
    step = 0;
    for (int p = 0; p < 4; p++) begin
      if (!ports[p])
        continue;
      step++;
      wait_until(edge0_of(first, frame + step) + 800 * NS);
      reg_write(context_address(p, FIELD_N), 32'(16'(n + step + offset)));
    end
    for (int p = 0; p < 4; p++) begin
      if (!ports[p])
        continue;
      reg_read(context_address(p, FIELD_N), value);
      sample_offset[p] = longint'(16'(value[15:0] - value[31:16]));
      if (16'(value[15:0] - value[31:16]) != 16'(n - count + offset))
        fail($sformatf("context %0d n - count is %0d after the write, expected %0d", p,
                       16'(value[15:0] - value[31:16]), 16'(n - count + offset)));
    end
  endtask

  task automatic read_counts(output logic [15:0] overruns, output logic [15:0] drops);
    logic [31:0] value;
    reg_read(REG_OVERRUN_COUNT, value);
    overruns = value[15:0];
    reg_read(REG_DROP_COUNT, value);
    drops = value[15:0];
  endtask

  task automatic expect_counts(int overruns, int drops, string what);
    logic [15:0] overrun_count;
    logic [15:0] drop_count;
    read_counts(overrun_count, drop_count);
    if (overruns >= 0 && overrun_count != overruns)
      fail($sformatf("%s: OVERRUN_COUNT %0d, expected %0d", what, overrun_count, overruns));
    if (drops >= 0 && drop_count != drops)
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, drop_count, drops));
  endtask

  task automatic report_kinds();
    for (int p = 0; p < 4; p++)
      $display("port %0d output frames: %0d zero, %0d full, %0d partial, %0d bad", p, kind_count[p][KIND_ZERO],
               kind_count[p][KIND_FULL], kind_count[p][KIND_PARTIAL], kind_count[p][KIND_BAD]);
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers, coefficient access, reset values

  typedef struct {
    int address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t rw_registers [$];

  task automatic list_registers();
    register_t r;
    logic [31:0] masks [18] = '{32'h1FFF, 0, 0, 32'hFF, 0, 0, 0, '1, '1, 32'h1FFF, 32'h1FFF,
                                32'h3F_FFFF, 32'h3F_FFFF, 32'h3F_FFFF, 32'h3F_FFFF, 32'h3F_FFFF,
                                32'h3F_FFFF, 32'h3FF};
    logic [31:0] resets [18] = '{CONTROL_RESET, 0, 0, 0, 0, 0, 0, 32'h0800_0000, 32'h4000_0000, 64, 4096,
                                 32'h0015_A0D9, 32'h001C_86C1, 32'h0025_9685, 32'h001A_CDE3, 32'h0026_DCC8,
                                 32'h0033_9DD5, 0};
    for (int i = 0; i < 18; i++) begin
      if (masks[i] == 0)
        continue;
      r.address = i + 1;
      r.reset_value = resets[i];
      r.mask = masks[i];
      rw_registers.push_back(r);
    end
    r.address = REG_COEF_ADDR;
    r.reset_value = 0;
    r.mask = 32'h7FF;
    rw_registers.push_back(r);
    r.address = REG_COEF_LO;
    r.mask = '1;
    rw_registers.push_back(r);
  endtask

  // Readable bits of context fields 0 to 11
  function automatic logic [31:0] field_mask(int field);
    logic [31:0] masks [12] = '{'1, 32'hFF_FFFF, 32'h0FFF_FFFF, '1, 32'hFF_FFFF, '1, 32'hFF, '1, 32'hFF, '1,
                                32'hFFFF, 32'h7307_1FFF};
    return masks[field];
  endfunction

  function automatic logic [31:0] field_read_value(int field, logic [31:0] written);
    logic [31:0] value;
    value = written & field_mask(field);
    if (field == 4)
      value = {{8{written[23]}}, written[23:0]};
    return value;
  endfunction

  function automatic bit field_tested(int c, int field);
    return c == 0 || c == 4 || field == 0 || field == 4 || field == 10 || field == FIELD_STATE;
  endfunction

  task automatic write_coefficient(int entry, logic [31:0] h, logic [31:0] s);
    reg_write(REG_COEF_ADDR, entry);
    reg_write(REG_COEF_LO, h);
    reg_write(REG_COEF_HI, s);
  endtask

  task automatic check_coefficient(int entry, logic [31:0] h, logic [31:0] s, string what);
    reg_write(REG_COEF_ADDR, entry);
    reg_expect(REG_COEF_HI, s, '1, $sformatf("%s: s[%0d]", what, entry));
    reg_expect(REG_COEF_LO, h, '1, $sformatf("%s: h[%0d]", what, entry));
    reg_expect(REG_COEF_ADDR, (entry + 1) % 2048, '1, $sformatf("%s: COEF_ADDR after reading %0d", what, entry));
  endtask

  task automatic check_reset_values(string what, bit contexts);
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE, '1, what);
    foreach (rw_registers[i])
      reg_expect(rw_registers[i].address, rw_registers[i].reset_value, '1, what);
    reg_expect(REG_IRQ_STATUS, 0, '1, what);
    reg_expect(REG_OVERRUN_COUNT, 0, '1, what);
    reg_expect(REG_DROP_COUNT, 0, '1, what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_RATIO_0 + p, 0, '1, what);
      reg_expect(REG_POSITION_0 + p, 0, '1, what);
    end
    for (int c = 0; c < 5; c++)
      for (int f = 0; f < 13; f++)
        if (contexts && (field_tested(c, f) || f == FIELD_TSTAMP))
          reg_expect(context_address(c, f), 0, '1, $sformatf("%s, context %0d field %0d", what, c, f));
    if (lock !== 0 || spi_irq !== 0)
      fail($sformatf("%s: lock %h spi_irq %b", what, lock, spi_irq));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first_time;
    logic [31:0] second_time;
    longint first_at;
    logic [31:0] h [8];
    logic [31:0] s [8];
    int entries [8] = '{0, 1, 32, 33, 1024, 1025, 1057, 2047};

    // Bit clocks run, word clocks stay low, so no context sees an event
    configure_stream(0);
    for (int p = 0; p < 5; p++)
      port_frames[p] = 0;
    start_directed(1800 * US);
    list_registers();

    // reset_n at its minimum length, SPI command right after the release
    #(2 * US);
    reset_n = 1;
    #(20 * NS);
    cs_rise = 0;
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first command after reset_n: ID %08h", value));
    reg_expect(REG_STATUS, 32'h1_0000, '1, "STATUS while the banks are cleared");
    #(2 * US);
    reg_expect(REG_STATUS, 0, '1, "STATUS after the bank clear");
    check_reset_values("reset value", 0);

    // Timebase runs at MCLK
    reg_read(REG_TIMEBASE, first_time);
    first_at = $time;
    #(10 * US);
    reg_read(REG_TIMEBASE, second_time);
    if (longint'(second_time - first_time) < (($time - first_at) / mclk_ps) - 100
        || longint'(second_time - first_time) > (($time - first_at) / mclk_ps) + 100)
      fail($sformatf("TIMEBASE advanced %0d in %0d ns", second_time - first_time, ($time - first_at) / NS));

    // Read-write registers
    foreach (rw_registers[i]) begin
      logic [31:0] pattern;
      pattern = $urandom;
      reg_write(rw_registers[i].address, pattern);
      reg_expect(rw_registers[i].address, pattern & rw_registers[i].mask, '1, "write and read back");
      reg_write(rw_registers[i].address, ~pattern);
      reg_expect(rw_registers[i].address, ~pattern & rw_registers[i].mask, '1, "write and read back");
    end
    reg_write(REG_CONTROL, '1);
    reg_expect(REG_CONTROL, 32'h1FFF, '1, "CONTROL all ones");
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0, '1, "CONTROL zero");
    reg_write(REG_IRQ_ENABLE, 0);

    // Read-only registers ignore writes, unlisted addresses read 0
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_OVERRUN_COUNT, '1);
    reg_expect(REG_OVERRUN_COUNT, 0, '1, "OVERRUN_COUNT after a write");
    reg_write(REG_RATIO_0, '1);
    reg_expect(REG_RATIO_0, 0, '1, "RATIO_0 after a write");
    reg_write('h13, '1);
    reg_expect('h13, 0, '1, "unlisted address 13");
    reg_write('h2F, '1);
    reg_expect('h2F, 0, '1, "unlisted address 2F");

    // Context fields with every context disabled: all fields of contexts 0 and 4,
    // four of the others
    for (int c = 0; c < 5; c++) begin
      logic [31:0] written [12];
      for (int f = 0; f < 12; f++) begin
        if (!field_tested(c, f))
          continue;
        written[f] = $urandom;
        if (f == 4)
          written[f][23] = c[0];
        reg_write(context_address(c, f), written[f]);
      end
      reg_write(context_address(c, FIELD_TSTAMP), '1);
      reg_write(context_address(c, 13), '1);
      for (int f = 0; f < 12; f++)
        if (field_tested(c, f))
          reg_expect(context_address(c, f), field_read_value(f, written[f]), '1,
                     $sformatf("context %0d field %0d", c, f));
      reg_expect(context_address(c, FIELD_TSTAMP), 0, '1, $sformatf("context %0d tstamp", c));
      reg_expect(context_address(c, 13), 0, '1, $sformatf("context %0d field 13", c));
      reg_write(context_address(c, FIELD_STATE), 0);
    end
    reg_write(REG_IRQ_STATUS, '1);
    reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS cleared after the context tests");

    // Short and long transfers
    reg_write(REG_LOCK_THR, 32'h1234_5678);
    wait_until(cs_rise + 150 * NS);
    spi_transfer(0, REG_LOCK_THR, 32'hFFFF_FFFF, value, 39);
    reg_expect(REG_LOCK_THR, 32'h1234_5678, '1, "write of 39 bits");
    wait_until(cs_rise + 150 * NS);
    spi_transfer(0, REG_LOCK_THR, 32'hCAFE_F00D, value, 48);
    reg_expect(REG_LOCK_THR, 32'hCAFE_F00D, '1, "write of 48 bits");

    // Back to back with CS high for the shortest 100 ns
    wait_until(cs_rise + 150 * NS);
    spi_transfer(0, REG_LOCK_THR, 32'h1357_9BDF, value);
    #(100 * NS);
    spi_transfer(0, REG_UNLOCK_THR, 32'h2468_ACE0, value);
    #(100 * NS);
    spi_transfer(1, REG_UNLOCK_THR, 0, value);
    if (value !== 32'h2468_ACE0)
      fail($sformatf("UNLOCK_THR read right after its write: %08h", value));
    #(100 * NS);
    spi_transfer(1, REG_LOCK_THR, 0, value);
    if (value !== 32'h1357_9BDF)
      fail($sformatf("LOCK_THR after back-to-back transfers: %08h", value));

    // Coefficient load and read-back while RUN is 0
    reg_write(REG_CONTROL, CONTROL_RESET);
    foreach (entries[i]) begin
      h[i] = $urandom;
      s[i] = $urandom;
    end
    write_coefficient(entries[0], h[0], s[0]);
    reg_write(REG_COEF_LO, h[1]);
    reg_write(REG_COEF_HI, s[1]);
    reg_expect(REG_COEF_ADDR, 2, '1, "COEF_ADDR after two commits");
    for (int i = 2; i < 8; i++)
      write_coefficient(entries[i], h[i], s[i]);
    reg_expect(REG_COEF_ADDR, 0, '1, "COEF_ADDR wraps after entry 2047");
    foreach (entries[i])
      check_coefficient(entries[i], h[i], s[i], "coefficient read-back");

    // Refused while RUN is 1, IRQ bit 7 and spi_irq
    reg_write(REG_CONTROL, CONTROL_RUNNING);
    reg_write(REG_COEF_ADDR, entries[3]);
    reg_write(REG_COEF_LO, ~h[3]);
    reg_write(REG_COEF_HI, ~s[3]);
    reg_expect(REG_COEF_ADDR, entries[3], '1, "COEF_ADDR after a refused write");
    reg_expect(REG_COEF_HI, 0, '1, "COEF_HI read while running");
    reg_expect(REG_COEF_ADDR, entries[3], '1, "COEF_ADDR after a refused read");
    reg_expect(REG_IRQ_STATUS, 32'h80, '1, "IRQ_STATUS after refused access");
    #(100 * NS);
    if (spi_irq !== 0)
      fail("spi_irq set while IRQ_ENABLE is 0");
    reg_write(REG_IRQ_ENABLE, 32'h80);
    #(100 * NS);
    if (spi_irq !== 1)
      fail("spi_irq not set with IRQ_STATUS bit 7 enabled");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_expect(REG_IRQ_STATUS, 32'h80, '1, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'h80);
    reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after write one to clear");
    #(100 * NS);
    if (spi_irq !== 0)
      fail("spi_irq still set after the clear");
    reg_write(REG_CONTROL, CONTROL_RESET);
    check_coefficient(entries[3], h[3], s[3], "coefficient after a refused write with RUN set");

    // Refused while ENGINE_RESET is 1
    reg_write(REG_CONTROL, CONTROL_RESET | 32'h80);
    reg_write(REG_COEF_ADDR, entries[4]);
    reg_write(REG_COEF_LO, ~h[4]);
    reg_write(REG_COEF_HI, ~s[4]);
    reg_expect(REG_IRQ_STATUS, 32'h80, '1, "IRQ_STATUS after a COEF_HI write during ENGINE_RESET");
    reg_expect(REG_COEF_ADDR, entries[4], '1, "COEF_ADDR after a refused write during ENGINE_RESET");
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_CONTROL, CONTROL_RESET);
    check_coefficient(entries[4], h[4], s[4], "coefficient after a refused write during ENGINE_RESET");

    // Random contents everywhere, then reset_n at its minimum length
    reg_write(REG_CONTROL, 0);
    for (int c = 0; c < 5; c++)
      for (int f = 0; f < 12; f++)
        if (field_tested(c, f))
          reg_write(context_address(c, f), $urandom);
    foreach (rw_registers[i])
      if (rw_registers[i].address != REG_CONTROL)
        reg_write(rw_registers[i].address, $urandom);
    reg_write(REG_CONTROL, $urandom);
    #(1 * US);
    reset_n = 0;
    #(2 * US);
    reset_n = 1;
    #(10 * NS);
    cs_rise = 0;
    reg_expect(REG_ID, ID_VALUE, '1, "first command after the second reset_n");
    #(5 * US);
    check_reset_values("reset value from a random start", 1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: each reset alone in mid-traffic

  // Shortest spacing of two CONTROL writes at 20 MHz, so the shortest control reset
  localparam longint CONTROL_GAP = 2150 * NS;

  function automatic logic [31:0] control_with(int rx, bit tx, bit engine);
    return CONTROL_RUNNING | (32'(rx) << 2) | (32'(tx) << 6) | (32'(engine) << 7);
  endfunction

  function automatic logic [31:0] status_value(int enable, int track, int running);
    return 32'(enable) | (32'(track) << 5) | (32'(running) << 10);
  endfunction

  task automatic settle_strict(int frames);
    wait_frames(frames);
    set_mode(4'hF, MODE_STRICT);
  endtask

  // Mode for the house frames that start at or after frame_start
  task automatic set_mode_at(int ports, mode_t mode, longint frame_start);
    wait_until(frame_start + 119 * port_period[HOUSE]);
    set_mode(ports, mode);
  endtask

  // Frames the engine has completed since reset_n by edge 0 of house frame frame + 1,
  // one per house event while there is no overrun and no engine reset. This count's
  // parity is the half index toggle that a released transmitter compares with 0.
  function automatic longint engine_frames(longint frame);
    longint count;
    count = 0;
    for (longint f = 1; f <= frame; f++)
      if (edge0_of(HOUSE, f) > first_release)
        count++;
    return count;
  endfunction

  task automatic test_resets();
    longint received [4];
    longint lost [4];
    longint frame;
    longint bclk_ps;
    longint assert_time;
    longint release_time;
    configure_stream(0);
    bclk_ps = port_period[0];
    start_directed(1500 * US);
    chip_reset(2 * US);
    bring_up(64);
    settle_strict(3);
    check_lock = 1;
    lock_expected = 4'hF;

    // Each receiver alone. House events fall 1.3 us after the inputs' edge 0, so
    // those of frames 1 to 3 see RX_RESET and give zero words. The ring then holds
    // zeros for frames 0 to 3 (2 and 3 show after the release), and frame 4, which
    // starts a few BCLK periods after the release, must be taken.
    record_presence = 1;
    for (int p = 0; p < 4; p++) begin
      frame = frame_at(p, $time) + 2;
      assert_time = edge0_of(p, frame) + 2 * US;
      release_time = edge0_of(p, frame + 4) - (4 + p) * bclk_ps - 50 * NS;
      received[p] = frame + 4;
      lost[p] = frame + 2;
      quiet_from.push_back(assert_time - 200 * NS);
      quiet_to.push_back(release_time + 300 * NS);
      set_mode(1 << p, MODE_EXACT);
      add_window(assert_time + 200 * NS + 128 * bclk_ps, release_time - 200 * NS + 128 * bclk_ps, 1 << p, MODE_ZERO);
      reg_write_at(assert_time, REG_CONTROL, control_with(1 << p, 0, 0));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
      set_mode_at(1 << p, MODE_STRICT, edge0_of(p, frame + 7));
    end
    record_presence = 0;
    for (int p = 0; p < 4; p++) begin
      for (longint f = lost[p]; f < received[p]; f++)
        if (!presence[p].exists(f) || presence[p][f] != 2)
          fail($sformatf("port %0d input frame %0d, lost to its receiver reset, reached the ring", p, f));
      if (!presence[p].exists(received[p]) || presence[p][received[p]] != 1)
        fail($sformatf("port %0d input frame %0d, the first after its receiver reset, was not taken", p, received[p]));
    end
    expect_counts(0, 0, "after the receiver resets");

    // Transmitter alone, released just before edge 0: the cut frame is not judged,
    // the first frame after the release may carry either half
    frame = frame_at(HOUSE, $time) + 2;
    assert_time = edge0_of(HOUSE, frame) + 1500 * NS;
    release_time = edge0_of(HOUSE, frame + 1) - 3 * bclk_ps - 50 * NS;
    add_window(edge0_of(HOUSE, frame) - 1, assert_time + 200 * NS, 4'hF, MODE_OFF);
    add_window(assert_time + 200 * NS, release_time, 4'hF, MODE_ZERO);
    add_window(release_time, release_time + 8 * mclk_ps + 131 * bclk_ps, 4'hF, MODE_LOOSE);
    reg_write_at(assert_time, REG_CONTROL, control_with(0, 1, 0));
    reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);

    // Transmitter released mid-frame, once after an even and once after an odd number
    // of engine frames. The release at edge 80 lies well after the house event and
    // well before the engine passes that event's half near edge 120.
    for (int parity = 0; parity < 2; parity++) begin
      frame = frame_at(HOUSE, $time) + 2;
      if (engine_frames(frame) % 2 != parity)
        frame++;
      assert_time = edge0_of(HOUSE, frame) + 20 * bclk_ps;
      release_time = edge0_of(HOUSE, frame) + 80 * bclk_ps;
      add_window(edge0_of(HOUSE, frame) - 1, release_time, 4'hF, MODE_OFF);
      add_window(release_time, edge0_of(HOUSE, frame + 1) + 1, 4'hF, parity == 1 ? MODE_STRICT : MODE_ZERO);
      if (trace)
        $display("transmitter released in house frame %0d after %0d engine frames", frame, engine_frames(frame));
      reg_write_at(assert_time, REG_CONTROL, control_with(0, 1, 0));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    end
    wait_until(edge0_of(HOUSE, frame + 3) + 120 * bclk_ps);
    expect_counts(0, 0, "after the transmitter reset");

    // Engine alone: a repeat while held, then zeros from the clear, then new samples.
    // The inputs' frame handed over during the clear is dropped on every port.
    set_mode(4'hF, MODE_EXACT);
    frame = frame_at(HOUSE, $time) + 2;
    assert_time = edge0_of(HOUSE, frame) + 3 * US;
    release_time = assert_time + 2600 * NS;
    reg_write_at(assert_time, REG_CONTROL, control_with(0, 0, 1));
    reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    record_presence = 1;
    set_mode_at(4'hF, MODE_STRICT, edge0_of(HOUSE, frame + 5));
    record_presence = 0;
    for (int p = 0; p < 4; p++)
      if (!presence[p].exists(frame + 1) || presence[p][frame + 1] != 2)
        fail($sformatf("port %0d input frame %0d, handed over during the bank clear, was written", p, frame + 1));
    expect_counts(0, 4, "after the engine reset");
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h60, "IRQ_STATUS after frames dropped in the bank clear");

    // reset_n alone, CS high while it rises, a command right after
    frame = frame_at(HOUSE, $time) + 2;
    wait_until(edge0_of(HOUSE, frame) + 2 * US);
    check_lock = 0;
    add_window(edge0_of(HOUSE, frame) - 1, $time + 2 * US + 200 * NS, 4'hF, MODE_OFF);
    set_mode(4'hF, MODE_ZERO);
    reset_n = 0;
    #(100 * NS);
    if (out_sdata !== 0 || spi_miso !== 0)
      fail($sformatf("out_sdata %h spi_miso %b during reset_n", out_sdata, spi_miso));
    #(1900 * NS);
    if (lock !== 0)
      fail($sformatf("lock %h during reset_n", lock));
    reset_n = 1;
    #(10 * NS);
    cs_rise = 0;
    reg_expect(REG_ID, ID_VALUE, '1, "first command after reset_n");
    reg_write(REG_IRQ_ENABLE, 32'hA5);
    reg_expect(REG_IRQ_ENABLE, 32'hA5, '1, "IRQ_ENABLE after reset_n");
    reg_expect(REG_CONTROL, CONTROL_RESET, '1, "CONTROL after reset_n");
    reg_expect(REG_STATUS, 0, 32'h3FF, "STATUS after reset_n");
    if (lock !== 0)
      fail($sformatf("lock %h after reset_n", lock));
    set_mode(4'hF, MODE_LOOSE);
    bring_up(64);
    settle_strict(3);
    check_lock = 1;
    wait_frames(4);
    expect_counts(0, -1, "after reset_n");
    report_kinds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: receiver reset release and assertion swept over MCLK cycles

  localparam int SKEW_CYCLES = 17;

  task automatic test_sweep_receiver();
    longint base;
    longint frame;
    longint bclk_ps;
    longint assert_time;
    longint release_time;
    longint required [4][$];
    longint excluded [4][$];
    configure_stream(SKEW_CYCLES * mclk_ps);
    bclk_ps = port_period[0];
    start_directed(1500 * US);
    chip_reset(2 * US);
    bring_up(64);
    settle_strict(3);
    check_lock = 1;
    lock_expected = 4'hF;
    set_mode(4'hF, MODE_EXACT);
    record_presence = 1;
    base = frame_at(0, $time) + 2;

    // Release: the 40th SCK edge of the clearing write steps one MCLK cycle per
    // trial from 12 BCLK before edge 0 of the next frame. Port p leads port 0 by
    // 17p cycles, so the four ports see 80 consecutive offsets. The setting write
    // lands after the house event, so every house event sees the port enabled.
    for (int t = 0; t < 20; t++) begin
      frame = base + 2 * t;
      assert_time = edge0_of(0, frame) + 1900 * NS;
      release_time = edge0_of(0, frame + 1) - 12 * bclk_ps + t * mclk_ps;
      quiet_from.push_back(assert_time - 200 * NS);
      quiet_to.push_back(release_time + 300 * NS);
      for (int p = 0; p < 4; p++) begin
        longint offset;
        offset = release_time - edge0_of(p, frame + 1);
        if (offset <= -5 * bclk_ps - 50 * NS)
          required[p].push_back(frame + 1);
        if (offset >= bclk_ps + 50 * NS)
          excluded[p].push_back(frame + 1);
      end
      reg_write_at(assert_time, REG_CONTROL, control_with(4'hF, 0, 0));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    end

    // Assertion: the setting write steps across the hand-off at edge 120
    for (int t = 0; t < 10; t++) begin
      frame = base + 40 + 2 * t;
      assert_time = edge0_of(0, frame) + 116 * bclk_ps + t * mclk_ps;
      release_time = assert_time + CONTROL_GAP;
      quiet_from.push_back(assert_time - 200 * NS);
      quiet_to.push_back(release_time + 300 * NS);
      for (int p = 0; p < 4; p++) begin
        longint offset;
        offset = assert_time - (edge0_of(p, frame) + 120 * bclk_ps);
        if (offset >= 100 * NS)
          required[p].push_back(frame);
        if (offset <= -bclk_ps - 50 * NS)
          excluded[p].push_back(frame);
      end
      reg_write_at(assert_time, REG_CONTROL, control_with(4'hF, 0, 0));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    end

    set_mode_at(4'hF, MODE_STRICT, edge0_of(0, base + 63));
    wait_frames(4);
    for (int p = 0; p < 4; p++) begin
      foreach (required[p][i])
        if (!presence[p].exists(required[p][i]) || presence[p][required[p][i]] != 1)
          fail($sformatf("port %0d input frame %0d not received after the receiver reset", p, required[p][i]));
      foreach (excluded[p][i])
        if (!presence[p].exists(excluded[p][i]) || presence[p][excluded[p][i]] != 2)
          fail($sformatf("port %0d input frame %0d taken while its receiver was in reset", p, excluded[p][i]));
      $display("port %0d: %0d frames required, %0d excluded", p, required[p].size(), excluded[p].size());
      if (trace)
        for (int t = 0; t < 10; t++) begin
          frame = base + 40 + 2 * t;
          $display("assert trial %0d port %0d offset %0d ps: frame %0d state %0d", t, p,
                   edge0_of(0, frame) + 116 * bclk_ps + t * mclk_ps - (edge0_of(p, frame) + 120 * bclk_ps), frame,
                   presence[p].exists(frame) ? presence[p][frame] : 0);
        end
    end
    expect_counts(0, 0, "after the receiver sweep");
    report_kinds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: transmitter and engine resets swept over MCLK cycles, all together

  task automatic test_sweep_output();
    longint base;
    longint frame;
    longint bclk_ps;
    longint assert_time;
    longint release_time;
    logic [15:0] overruns;
    logic [15:0] drops;
    int drops_low;
    int drops_high;
    configure_stream(6 * mclk_ps);
    bclk_ps = port_period[0];
    start_directed(1500 * US);
    chip_reset(2 * US);
    bring_up(64);
    settle_strict(3);
    check_lock = 1;
    lock_expected = 4'hF;
    base = frame_at(HOUSE, $time) + 2;

    // Transmitter: release from 5 BCLK before a house edge 0 to 1 after, in steps
    // of 4 MCLK cycles (shorter than a BCLK period). The house domain leaves reset
    // up to 8 MCLK cycles and 3 BCLK periods after the 40th SCK edge, and the first
    // frame that starts after that may carry either half.
    for (int t = 0; t < 9; t++) begin
      frame = base + 4 * t;
      assert_time = edge0_of(HOUSE, frame) + 1 * US;
      release_time = edge0_of(HOUSE, frame + 1) - 5 * bclk_ps + 4 * t * mclk_ps;
      add_window(edge0_of(HOUSE, frame) - 1, assert_time + 200 * NS, 4'hF, MODE_OFF);
      add_window(assert_time + 200 * NS, release_time, 4'hF, MODE_ZERO);
      add_window(release_time, release_time + 8 * mclk_ps + 131 * bclk_ps, 4'hF, MODE_LOOSE);
      if (trace)
        $display("transmitter trial %0d: frame %0d, release %0d ps from edge 0 of frame %0d", t, frame,
                 release_time - edge0_of(HOUSE, frame + 1), frame + 1);
      reg_write_at(assert_time, REG_CONTROL, control_with(0, 1, 0));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    end
    wait_until(edge0_of(HOUSE, base + 36));
    expect_counts(0, 0, "after the transmitter sweep");

    // Engine: release stepped over MCLK cycles around a house event, then around
    // the inputs' hand-off at edge 120. Hand-offs during the bank clear are
    // dropped and counted, those while the engine is held are lost uncounted.
    set_mode(4'hF, MODE_EXACT);
    base = frame_at(0, $time) + 2;
    drops_low = 0;
    drops_high = 0;
    for (int t = 0; t < 18; t++) begin
      frame = base + 2 * t;
      if (t < 12)
        release_time = edge0_of(HOUSE, frame_at(HOUSE, edge0_of(0, frame)) + 1) - 6 * mclk_ps + t * mclk_ps;
      else
        release_time = edge0_of(0, frame) + 120 * bclk_ps - 12 * mclk_ps + (t - 12) * 4 * mclk_ps;
      assert_time = release_time - 2200 * NS;
      for (int p = 0; p < 4; p++)
        for (longint f = frame - 1; f <= frame + 1; f++) begin
          longint hand_off;
          hand_off = edge0_of(p, f) + 120 * bclk_ps;
          if (hand_off > release_time + 15 * mclk_ps && hand_off < release_time + 450 * mclk_ps)
            drops_low++;
          if (hand_off > release_time - 10 * mclk_ps && hand_off < release_time + 530 * mclk_ps)
            drops_high++;
        end
      reg_write_at(assert_time, REG_CONTROL, control_with(0, 0, 1));
      reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    end
    set_mode_at(4'hF, MODE_STRICT, edge0_of(HOUSE, frame_at(HOUSE, $time) + 4));
    read_counts(overruns, drops);
    if (overruns != 0)
      fail($sformatf("OVERRUN_COUNT %0d after engine resets", overruns));
    if (drops < drops_low || drops > drops_high)
      fail($sformatf("DROP_COUNT %0d after engine resets, expected %0d to %0d", drops, drops_low, drops_high));
    $display("engine sweep: DROP_COUNT %0d, expected %0d to %0d", drops, drops_low, drops_high);

    // Every control reset together at the shortest length
    frame = frame_at(HOUSE, $time) + 2;
    assert_time = edge0_of(HOUSE, frame) + 500 * NS;
    release_time = assert_time + CONTROL_GAP;
    add_window(release_time, release_time + 30 * US, 4'hF, MODE_EXACT);
    add_window(edge0_of(HOUSE, frame) - 1, release_time, 4'hF, MODE_OFF);
    add_window(release_time, release_time + 8 * mclk_ps + 131 * bclk_ps, 4'hF, MODE_LOOSE);
    reg_write_at(assert_time, REG_CONTROL, control_with(4'hF, 1, 1));
    reg_write_at(release_time, REG_CONTROL, CONTROL_RUNNING);
    wait_until(release_time + 30 * US);
    wait_frames(3);
    report_kinds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: input and house clocks stopped and restarted

  task automatic wait_lock(int p, bit level, longint limit, string what);
    longint deadline;
    deadline = $time + limit;
    while (lock[p] !== level && $time < deadline)
      #(1 * US);
    if (lock[p] !== level)
      fail($sformatf("%s: lock[%0d] not %0d within %0d us", what, p, level, limit / US));
  endtask

  // Ticks are stamped at timebase multiples of 2048 and queued one cycle later, so
  // tick j is taken at MCLK edge k0 + 2 + 2048 j, with k0 the first edge after reset_n.
  function automatic longint tick_time(longint index);
    longint first_edge;
    first_edge = (first_release - 1) / mclk_ps + 1;
    return 1 + (first_edge + 2 + 2048 * index) * mclk_ps;
  endfunction

  // A stale context restarts at a tick, so lock[p] must fall within 64 cycles after one
  task automatic wait_lock_at_tick(int p, longint limit, string what);
    longint deadline;
    longint index;
    deadline = $time + limit;
    index = 0;
    while (tick_time(index) <= $time)
      index++;
    while (tick_time(index) < deadline) begin
      wait_until(tick_time(index) - mclk_ps);
      if (lock[p] !== 1) begin
        fail($sformatf("%s: lock[%0d] fell between ticks, before %0d ns", what, p, tick_time(index) / NS));
        return;
      end
      wait_until(tick_time(index) + 64 * mclk_ps);
      if (lock[p] === 0)
        return;
      index++;
    end
    fail($sformatf("%s: lock[%0d] not 0 within %0d us", what, p, limit / US));
  endtask

  task automatic test_clocks();
    longint frame;
    longint bclk_ps;
    longint stop_time;
    longint gap;
    logic [31:0] status;
    configure_stream(0);
    bclk_ps = port_period[0];
    start_directed(1500 * US);
    chip_reset(2 * US);
    bring_up(64, 4, 8);
    settle_strict(2);
    check_lock = 1;
    lock_expected = 4'hF;
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_IRQ_ENABLE, 32'h04);

    // Port 2 stops for 110 us in the middle of a frame. The tick sees no update for
    // more than 2 P four times, the context restarts and lock[2] falls.
    frame = frame_at(2, $time) + 2;
    gap = 110 * US;
    gap_after[2].push_back(frame);
    gap_length[2].push_back(gap);
    stop_time = edge0_of(2, frame) + 64 * bclk_ps;
    set_mode(4'b0100, MODE_OFF);
    check_lock = 0;
    wait_until(stop_time);
    wait_lock_at_tick(2, 100 * US, "input clock stopped");
    lock_expected = 4'b1011;
    check_lock = 1;
    reg_expect(REG_STATUS, status_value(5'h1B, 5'h1B, 5'h1B), 32'h7FFF, "STATUS with context 2 restarted");
    #(100 * NS);
    if (spi_irq !== 1)
      fail("spi_irq not set by the track change of context 2");
    wait_frames(2);
    set_mode(4'b0100, MODE_ZERO);

    // Acquisition again: running after two events, enabled after four updates,
    // tracking after eight more
    wait_until(stop_time + gap);
    wait_frames(5);
    set_mode(4'b0100, MODE_LOOSE);
    check_lock = 0;
    wait_lock(2, 1, 60 * US, "input clock restarted");
    lock_expected = 4'hF;
    check_lock = 1;
    shift_positions(4'b0100, 64);
    wait_frames(2);
    set_mode(4'b0100, MODE_STRICT);
    wait_frames(3);
    reg_expect(REG_IRQ_STATUS, 32'h04, 32'h1F, "IRQ_STATUS after context 2 locked again");

    // House clock stops for 23 whole frames, so it keeps its phase to the inputs.
    // Output frame f carries house event f - 1: the first frame after the gap still
    // carries an event from before it, the next five carry the events of the
    // restarted house context before it is enabled.
    frame = frame_at(HOUSE, $time) + 2;
    gap = 23 * 128 * port_period[HOUSE];
    gap_after[HOUSE].push_back(frame);
    gap_length[HOUSE].push_back(gap);
    stop_time = edge0_of(HOUSE, frame) + 64 * bclk_ps;
    add_window(stop_time + gap + 128 * bclk_ps, stop_time + gap + 768 * bclk_ps, 4'hF, MODE_ZERO);
    wait_until(stop_time + 105 * US);
    reg_read(REG_STATUS, status);
    if (status[4] || status[9] || status[14])
      fail($sformatf("house context still enabled, tracking or running while its clock stops: STATUS %08h", status));
    if (lock !== 4'hF)
      fail($sformatf("lock %h while the house clock stops", lock));
    wait_until(stop_time + gap + 12 * 128 * bclk_ps);
    reg_expect(REG_STATUS, status_value(5'h1F, 5'h0F, 5'h1F), 32'h7DFF, "STATUS after the house restart");
    expect_counts(0, 0, "after the clock tests");
    report_kinds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: mute pin, SOFT_MUTE and RUN

  task automatic test_mute();
    logic [31:0] first_position;
    logic [31:0] second_position;
    configure_stream(0);
    start_directed(800 * US);
    chip_reset(2 * US);
    bring_up(64);
    settle_strict(3);
    check_lock = 1;
    lock_expected = 4'hF;

    // Equal rates, house a quarter frame after the inputs
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value;
      reg_read(REG_RATIO_0 + p, value);
      if (trace)
        $display("RATIO_%0d %08h", p, value);
      if (value < 32'h00FF_FC00 || value > 32'h0100_0400)
        fail($sformatf("RATIO_%0d %08h, expected 1.0 (01000000)", p, value));
      reg_read(REG_POSITION_0 + p, value);
      if (trace)
        $display("POSITION_%0d %08h", p, value);
      if (value[20:0] < 21'h07_E000 || value[20:0] > 21'h08_2000)
        fail($sformatf("POSITION_%0d fraction %06h, expected a quarter (080000)", p, value[20:0]));
    end

    // Pin
    set_mode(4'hF, MODE_LOOSE);
    mute = 1;
    wait_frames(3);
    set_mode(4'hF, MODE_ZERO);
    reg_expect(REG_STATUS, 32'h0000_FFFF, 32'h0001_FFFF, "STATUS with mute high");
    reg_read(REG_POSITION_0, first_position);
    wait_frames(2);
    reg_read(REG_POSITION_0, second_position);
    if (first_position == second_position)
      fail("POSITION_0 does not move while muted");
    set_mode(4'hF, MODE_LOOSE);
    mute = 0;
    wait_frames(3);
    set_mode(4'hF, MODE_STRICT);
    reg_expect(REG_STATUS, 32'h0000_7FFF, 32'h0001_FFFF, "STATUS with mute low");
    wait_frames(2);

    // SOFT_MUTE
    set_mode(4'hF, MODE_LOOSE);
    reg_write(REG_CONTROL, CONTROL_RUNNING | 32'h2);
    wait_frames(3);
    set_mode(4'hF, MODE_ZERO);
    wait_frames(3);
    set_mode(4'hF, MODE_LOOSE);
    reg_write(REG_CONTROL, CONTROL_RUNNING);
    wait_frames(3);
    set_mode(4'hF, MODE_STRICT);
    wait_frames(2);

    // RUN cleared: zero frames, RUN set again: samples
    set_mode(4'hF, MODE_LOOSE);
    reg_write(REG_CONTROL, CONTROL_RESET);
    wait_frames(3);
    set_mode(4'hF, MODE_ZERO);
    wait_frames(2);
    set_mode(4'hF, MODE_LOOSE);
    reg_write(REG_CONTROL, CONTROL_RUNNING);
    wait_frames(3);
    set_mode(4'hF, MODE_STRICT);
    wait_frames(3);
    expect_counts(0, 0, "after mute");
    report_kinds();
    check_test_mode_output();
    finish_run();
  endtask

  // With the house context disabled the transmitter replays the last half. The engine
  // is then held by ENGINE_RESET, which test mode must ignore: the engine leaves reset
  // as test mode starts, house events at MCLK rate write zero frames during the bank
  // clear, and the first frame's event already hands a zero half to the transmitter.
  localparam int TEST_FRAMES = 10;

  task automatic check_test_mode_output();
    logic [383:0] played;
    logic [383:0] words;
    set_mode(4'hF, MODE_OFF);
    check_lock = 0;
    reg_write(REG_CONTROL, CONTROL_RUNNING & ~32'h1000);
    wait_frames(3);
    played = previous_words;
    if (played == 0)
      fail("test mode: the replayed frame is all zeros");

    generation++;
    bclk = 0;
    lrclk = 0;
    sdata = 0;
    reg_write(REG_CONTROL, control_with(0, 0, 1) & ~32'h1000);
    #(1 * US);
    test_mode = 1;

    // Frame 0 still replays the old half, every later frame carries the zero halves
    repeat (4) @(negedge mclk);
    for (int frame = 0; frame < TEST_FRAMES; frame++) begin
      words = 0;
      for (int e = 0; e < 128; e++) begin
        lrclk[HOUSE] = e < 64;
        @(posedge mclk);
        if (e >= 1 && (e - 1) % 32 < 24) begin
          for (int p = 0; p < 4; p++)
            words[(p * 4 + (e - 1) / 32) * 24 + 23 - (e - 1) % 32] = out_sdata[p];
        end else if (out_sdata !== 0) begin
          fail($sformatf("test mode: out_sdata %b at edge %0d of frame %0d", out_sdata, e, frame));
        end
        @(negedge mclk);
      end
      if (trace)
        $display("test mode frame %0d: %024h...", frame, words[383 -: 96]);
      if (frame == 0 && words !== played)
        fail($sformatf("test mode: frame 0 differs from the replayed half: %024h..., expected %024h...",
                       words[383 -: 96], played[383 -: 96]));
      if (frame > 0 && words !== 0)
        fail($sformatf("test mode: frame %0d not zero with ENGINE_RESET set: %024h...", frame, words[383 -: 96]));
    end
    check_test_mode_release();
  endtask

  // In test mode the engine must leave reset in the same MCLK cycle as the receivers,
  // with no synchronizer. Cycle 1 is the first MCLK edge after reset_n rises. The bank
  // clear writes in cycles 1 to 512, and a receiver that samples edge 120 in cycle c
  // hands its frame to the engine in cycle c + 4 (two synchronizer flops, the pulse and
  // the slot). Ports 0 to 3 sample edge 120 in cycles 508 to 511, so only port 0's
  // frame falls in the clear. Two more cycles of engine reset would drop three.
  localparam int RELEASE_HANDOFF = 508;

  task automatic check_test_mode_release();
    logic [31:0] value;
    @(negedge mclk);
    reset_n = 0;
    #(2 * US);
    @(negedge mclk);
    reset_n = 1;
    for (int cycle = 1; cycle <= RELEASE_HANDOFF + 8; cycle++) begin
      for (int p = 0; p < 4; p++)
        lrclk[p] = cycle >= RELEASE_HANDOFF + p - 120 && cycle < RELEASE_HANDOFF + p - 56;
      @(posedge mclk);
      @(negedge mclk);
    end
    lrclk = 0;

    // CS high must reset the SPI shifter once test mode is left, before the next command
    test_mode = 0;
    #(200 * NS);
    reg_read(REG_DROP_COUNT, value);
    if (value != 1)
      fail($sformatf("test mode: DROP_COUNT %0d after frames handed over in cycles %0d to %0d after reset_n, expected 1",
                     value, RELEASE_HANDOFF, RELEASE_HANDOFF + 3));
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h60, "IRQ_STATUS after the test mode reset");
  endtask

  // QN of a frozen context at rate class 0
  task automatic check_quotient(int c);
    logic [31:0] high;
    logic [31:0] low;
    logic [59:0] period;
    logic [39:0] quotient;
    logic [39:0] expected;
    reg_read(context_address(c, 2), high);
    reg_read(context_address(c, 3), low);
    period = {high[27:0], low};
    reg_read(context_address(c, 8), high);
    reg_read(context_address(c, 9), low);
    quotient = {high[7:0], low};
    expected = period[59:32] == 0 ? '1 : 40'((128'(1) << 56) / 128'(period[59:32]));
    if (trace)
      $display("context %0d: P %015h QN %010h", c, period, quotient);
    if (quotient !== expected)
      fail($sformatf("context %0d: QN %010h with P %015h, expected %010h", c, quotient, period, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Test: house frame rate above the specification

  task automatic test_overrun();
    logic [15:0] first_overruns;
    logic [15:0] overruns;
    logic [15:0] drops;
    int first_repeats;
    // 500-cycle house frames against an engine that needs more than 512
    configure_stream(0, 33904);
    start_directed(800 * US);
    chip_reset(2 * US);
    bring_up(63);
    wait_frames(4);
    same_positions = 1;
    set_mode(4'hF, MODE_FULL);
    check_lock = 1;
    lock_expected = 4'hF;
    read_counts(first_overruns, drops);
    first_repeats = repeated_frames;
    wait_frames(30);
    read_counts(overruns, drops);
    if (int'(overruns - first_overruns) < 12)
      fail($sformatf("OVERRUN_COUNT rose by %0d over about 31 house frames", overruns - first_overruns));
    if (repeated_frames - first_repeats < 10)
      fail($sformatf("only %0d repeated output frames in 30", repeated_frames - first_repeats));
    if (drops != 0)
      fail($sformatf("DROP_COUNT %0d during overruns", drops));
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS overrun bit");
    $display("overrun: OVERRUN_COUNT %0d, %0d repeated frames", overruns, repeated_frames);

    // The house context runs at a 500-cycle period here, below the divider's normal
    // range. Frozen contexts must hold QN = div(1, P) of their last update.
    set_mode(4'hF, MODE_OFF);
    check_lock = 0;
    reg_write(REG_CONTROL, CONTROL_RUNNING & ~32'h1F00);
    for (int c = 0; c < 5; c++)
      check_quotient(c);
    report_kinds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    show_reads = $test$plusargs("show_reads");
    trace = $test$plusargs("trace");
    busy_wanted = $test$plusargs("busy");
    if ($value$plusargs("period_ns=%f", period_ns))
      mclk_ps = 2 * longint'(period_ns * 500.0);
    $display("test %s, MCLK period %0d ps", test_name, mclk_ps);
    case (test_name)
      "registers": test_registers();
      "resets": test_resets();
      "sweep_receiver": test_sweep_receiver();
      "sweep_output": test_sweep_output();
      "clocks": test_clocks();
      "mute": test_mute();
      "overrun": test_overrun();
      default: begin
        string names;
        if (!$value$plusargs("vectors=%s", names))
          names = test_name;
        play_vectors(names);
      end
    endcase
  end

endmodule
