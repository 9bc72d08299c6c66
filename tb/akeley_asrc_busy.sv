// Engine busy cycles per house frame, bound into the scheduler by tb/run_bench.sh only
module akeley_asrc_busy (
  input logic clk,
  input logic rst_n,
  input logic house_event,
  input logic frame_done
);
  timeunit 1ps;
  timeprecision 1ps;

  longint cycle = 0;
  longint start = -1;

  initial akeley_asrc_tb.busy_probe = 1;

  task automatic note(longint cycles);
    akeley_asrc_tb.busy_frames++;
    if (cycles > akeley_asrc_tb.busy_worst)
      akeley_asrc_tb.busy_worst = cycles;
  endtask

  // A house event that finds the last frame still open counts that frame as far as it got
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      start = -1;
    end else begin
      if (frame_done && start >= 0) begin
        note(cycle - start);
        start = -1;
      end
      if (house_event) begin
        if (start >= 0) begin
          note(cycle - start);
          akeley_asrc_tb.busy_overrun = 1;
        end
        start = cycle;
      end
    end
  end
endmodule

bind asrc_sched akeley_asrc_busy u_busy (
  .clk        (clk),
  .rst_n      (rst_n),
  .house_event(house_event),
  .frame_done (frame_done)
);
