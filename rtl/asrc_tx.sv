// House TDM4 transmitter
//
// Rising edges sample house LRCLK and count the frame, and the four outputs are launched on
// falling edges straight from the output buffer words, so no serializer copy is kept. At
// each frame start the buffer half is swapped only when a new half index has arrived from
// the engine (toggle with held data), otherwise the current half is played again. After a
// reset the outputs stay low until the first index arrives, because the half that played
// before the reset may be the one the engine is writing now. The half being played goes back
// to MCLK, where the buffer writes a result only into a half that is not played.
module asrc_tx
  import asrc_pkg::*;
(
  input  logic                                                  bclk,
  input  logic                                                  rst_n,
  input  logic                                                  lrclk,
  input  logic [1:0][PORTS-1:0][CHANNELS-1:0][SAMPLE_BITS-1:0]  words,
  input  logic                                                  ready_toggle,
  input  logic                                                  ready_half,
  output logic                                                  playing,
  output logic                                                  half,
  output logic [PORTS-1:0]                                      sdata
);

  // Half index handshake
  logic toggle_sync;

  asrc_sync u_sync (
    .clk   (bclk),
    .rst_n (rst_n),
    .d     (ready_toggle),
    .q     (toggle_sync)
  );

  // Frame position
  // Registers hold the state of the previous rising edge. The current edge's index and half
  // are formed in the following half period and launched on the falling edge.
  logic       lrclk_q;
  logic       lrclk_qq;
  logic       framed;
  logic [6:0] edge_index;
  logic       toggle_seen;
  logic       start;
  logic       swap;
  logic       framed_now;
  logic [6:0] edge_now;
  logic       half_now;

  // ready_half is taken only when the synchronized toggle shows a new index, so it has
  // been stable for at least two BCLK edges by then.
  assign start      = lrclk_q & ~lrclk_qq;
  assign swap       = start && toggle_sync != toggle_seen;
  assign framed_now = framed | start;
  assign edge_now   = start ? 7'd0 : edge_index + 7'd1;
  assign half_now   = swap ? ready_half : half;

  always_ff @(posedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      lrclk_q     <= 1'b1;
      lrclk_qq    <= 1'b1;
      framed      <= 1'b0;
      edge_index  <= 7'd127;
      half        <= 1'b0;
      toggle_seen <= 1'b0;
      playing     <= 1'b0;
    end else begin
      lrclk_q     <= lrclk;
      lrclk_qq    <= lrclk_q;
      framed      <= framed_now;
      edge_index  <= edge_now;
      half        <= half_now;
      if (swap) begin
        toggle_seen <= toggle_sync;
        playing     <= 1'b1;
      end
    end
  end

  // Serializers
  logic [PORTS-1:0] sdata_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      sdata_next[p] = 1'b0;
      if (framed_now && (playing || swap) && edge_now[4:0] < 5'(SAMPLE_BITS)) begin
        sdata_next[p] = words[half_now][p][edge_now[6:5]][5'(SAMPLE_BITS - 1) - edge_now[4:0]];
      end
    end
  end

  always_ff @(negedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      sdata <= '0;
    end else begin
      sdata <= sdata_next;
    end
  end

endmodule
