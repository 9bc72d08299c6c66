// Frame writes into the decimated ports' input regions, bound into the scheduler by tb/run_bench.sh only
module akeley_asrc_slot_probe (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 accept,
  input logic [3:0]           changed,
  input logic [3:0][1:0]      port_factor,
  input logic                 grant_any,
  input logic [1:0]           grant_port,
  input logic [3:0][7:0]      frame_address
);
  timeunit 1ps;
  timeprecision 1ps;

  bit       seen [4];
  bit [7:0] last [4];
  bit       granted = 0;
  bit [1:0] granted_port = 0;

  initial akeley_asrc_tb.slot_probe = 1;

  // A region that starts afresh may take any slot next
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      seen = '{default: 0};
      granted = 0;
    end else begin
      if (grant_any === 1'b1 && port_factor[grant_port] != 2'd0) begin
        if (granted && granted_port == grant_port)
          akeley_asrc_tb.slot_follows++;
        if (seen[grant_port] && last[grant_port] == frame_address[grant_port])
          akeley_asrc_tb.fail($sformatf("port %0d: two frame writes in a row into input region word %0d half %0d",
                                        grant_port, frame_address[grant_port] >> 1, frame_address[grant_port] & 1));
        seen[grant_port] = 1;
        last[grant_port] = frame_address[grant_port];
      end
      granted = grant_any === 1'b1;
      granted_port = grant_port;
      for (int p = 0; p < 4; p++)
        if (accept === 1'b1 && changed[p])
          seen[p] = 0;
    end
  end
endmodule

bind asrc_sched akeley_asrc_slot_probe u_slot_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .accept       (accept),
  .changed      (changed),
  .port_factor  (port_factor),
  .grant_any    (grant_any),
  .grant_port   (grant_port),
  .frame_address(frame_address)
);
