// Read word latency of the SPI port, bound into asrc_spi by tb/run_bench.sh only
module akeley_asrc_spi_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       reset_n,
  input logic       test_mode,
  input logic       sck,
  input logic       cs_n,
  input logic       read_toggle,
  input logic       is_read,
  input logic [5:0] bit_count,
  input logic       rd_done
);
  timeunit 1ps;
  timeprecision 1ps;

  // MCLK edges from the SCK edge that flips read_toggle to the edge that loads read_word
  localparam int BOUND = 17;
  localparam int DATA_FIRST = 16;

  bit     waiting = 0;
  longint requested = 0;
  int     cycles = 0;

  initial begin
    akeley_asrc_tb.read_probe = 1;
    akeley_asrc_tb.read_bound = BOUND;
  end

  function automatic bit active();
    return reset_n === 1'b1 && test_mode !== 1'b1;
  endfunction

  task automatic note(int latency);
    akeley_asrc_tb.read_count++;
    akeley_asrc_tb.read_file_count++;
    if (latency > akeley_asrc_tb.read_worst)
      akeley_asrc_tb.read_worst = latency;
    if (latency > akeley_asrc_tb.read_file_worst)
      akeley_asrc_tb.read_file_worst = latency;
  endtask

  // Request at rising edge 8 of a read
  always @(read_toggle) begin
    if (active()) begin
      if (waiting)
        akeley_asrc_tb.fail($sformatf("SPI read requested at %0d ns while the read requested at %0d ns has no word yet",
                                      $time / 1000, requested / 1000));
      waiting = 1;
      requested = $time;
      cycles = 0;
    end
  end

  // read_word takes rd_data at the MCLK edge that samples rd_done
  always @(posedge clk) begin
    if (!active() || rst_n !== 1'b1) begin
      waiting = 0;
    end else begin
      if (waiting)
        cycles++;
      if (rd_done === 1'b1) begin
        if (!waiting) begin
          akeley_asrc_tb.fail($sformatf("SPI read word loaded at %0d ns with no read waiting", $time / 1000));
        end else begin
          note(cycles);
          if (cycles > BOUND)
            akeley_asrc_tb.fail($sformatf("SPI read requested at %0d ns: read word loaded %0d MCLK cycles later, bound %0d",
                                          requested / 1000, cycles, BOUND));
          waiting = 0;
        end
      end
    end
  end

  // MISO sends data bit 31 at the falling edge after rising edge 16
  always @(negedge sck) begin
    if (active() && cs_n === 1'b0 && is_read && bit_count == 6'(DATA_FIRST) && waiting)
      akeley_asrc_tb.fail($sformatf("SPI read requested at %0d ns: data phase started at %0d ns before the read word was loaded",
                                    requested / 1000, $time / 1000));
  end
endmodule

bind asrc_spi akeley_asrc_spi_probe u_read_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .reset_n    (reset_n),
  .test_mode  (test_mode),
  .sck        (sck),
  .cs_n       (cs_n),
  .read_toggle(read_toggle),
  .is_read    (is_read),
  .bit_count  (bit_count),
  .rd_done    (rd_done)
);
