// Output double buffer
//
// The engine writes one port's four channels at a time into the half it did not pass last.
// At frame_done the written half becomes the ready half and the toggle flips, and asrc_tx
// picks both up in the house_bclk domain. The half bit, the toggle and the words are reset by
// reset_n only, so an engine reset never moves the engine onto the half being played.
//
// We write a result only while the transmitter is known to play the ready half, which it
// can then never leave for the half we write. Otherwise, as when a result came too late for
// the frame start, the next result is dropped and the late one plays one frame later.
module asrc_outbuf
  import asrc_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  engine_rst_n,
  input  logic                                                  write,
  input  logic [1:0]                                            write_port,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0]                  write_words,
  input  logic                                                  frame_done,
  input  logic                                                  house_event,
  input  logic                                                  played,
  input  logic                                                  played_half,
  output logic                                                  write_half,
  output logic [1:0][PORTS-1:0][CHANNELS-1:0][SAMPLE_BITS-1:0]  words,
  output logic                                                  ready_toggle,
  output logic                                                  ready_half
);

  // Input stage
  // The requests are registered next to the buffer so that the lanes' results get a whole
  // cycle to reach it.
  logic                                   write_q;
  logic                                   done_q;
  logic [1:0]                             port_q;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0]   words_q;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      write_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      write_q <= write;
      done_q  <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    port_q  <= write_port;
    words_q <= write_words;
  end

  // Half that the transmitter plays
  // It is known from the synchronized half, or from the index's age at the house event. An
  // index passed PASS_LEAD cycles before the event was taken at its frame start, since the
  // event comes 3 cycles after the LRCLK rise and the transmitter samples the toggle half a
  // house_bclk period before it (10.2 cycles at 5.6448 MHz).
  localparam int PASS_LEAD = 31;

  logic       played_sync;
  logic       played_half_sync;
  logic [4:0] pass_age;
  logic       pass_taken;
  logic       known;
  logic       result_open;
  logic       result_skip;
  logic       skip;

  asrc_sync u_played_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (played),
    .q     (played_sync)
  );

  asrc_sync u_played_half_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (played_half),
    .q     (played_half_sync)
  );

  assign known = pass_taken || !played_sync || played_half_sync == ready_half;
  assign skip  = result_open ? result_skip : !known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_age   <= 5'(PASS_LEAD);
      pass_taken <= 1'b1;
    end else if (done_q && !skip) begin
      pass_age   <= '0;
      pass_taken <= 1'b0;
    end else begin
      if (pass_age != 5'(PASS_LEAD)) begin
        pass_age <= pass_age + 5'd1;
      end
      if (house_event && pass_age == 5'(PASS_LEAD)) begin
        pass_taken <= 1'b1;
      end
    end
  end

  // The choice made at a result's first write holds for all of it.
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      result_open <= 1'b0;
      result_skip <= 1'b0;
    end else if (done_q) begin
      result_open <= 1'b0;
    end else if (write_q && !result_open) begin
      result_open <= 1'b1;
      result_skip <= !known;
    end
  end

  // Buffer halves
  assign write_half = ~ready_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else if (write_q && !skip) begin
      words[write_half][port_q] <= words_q;
    end
  end

  // Half index handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_half   <= 1'b0;
      ready_toggle <= 1'b0;
    end else if (done_q && !skip) begin
      ready_half   <= write_half;
      ready_toggle <= ~ready_toggle;
    end
  end

endmodule
