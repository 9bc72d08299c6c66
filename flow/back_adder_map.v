// Kogge-Stone adder in library cells for the loop filter's back adder
// Applied by flow/synth_keep.tcl to the back adder module only. ABC leaves
// library cells alone, so the carries keep their six prefix levels.

(* techmap_celltype = "$add" *)
module back_adder_add (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *) input [A_WIDTH-1:0] A;
  (* force_downto *) input [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] Y;

  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  // Only the unsigned, equal-width sum is mapped here
  localparam FIT = !A_SIGNED && !B_SIGNED && A_WIDTH == Y_WIDTH && B_WIDTH == Y_WIDTH && Y_WIDTH > 2;
  localparam LOW_ZERO = _TECHMAP_CONSTMSK_B_[0] && !_TECHMAP_CONSTVAL_B_[0];
  wire _TECHMAP_FAIL_ = !FIT;

  // A constant zero in B's lowest bit passes A's, with no carry out of it
  generate
    if (LOW_ZERO) begin : low_zero
      assign Y[0] = A[0];
      back_adder_prefix #(.WIDTH(Y_WIDTH - 1)) sum (.a(A[Y_WIDTH-1:1]), .b(B[Y_WIDTH-1:1]), .y(Y[Y_WIDTH-1:1]));
    end else begin : full
      back_adder_prefix #(.WIDTH(Y_WIDTH)) sum (.a(A), .b(B), .y(Y));
    end
  endgenerate
endmodule

module back_adder_prefix (a, b, y);
  parameter WIDTH = 2;
  localparam LEVELS = $clog2(WIDTH);

  input [WIDTH-1:0] a;
  input [WIDTH-1:0] b;
  output [WIDTH-1:0] y;

  // Group generate and propagate of each level, level k at k * WIDTH
  wire [(LEVELS+1)*WIDTH-1:0] g;
  wire [(LEVELS+1)*WIDTH-1:0] p;

  genvar i, k;
  generate
    // Bit generate and propagate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_pg
      \sg13g2_and2_1 gen (.A(a[i]), .B(b[i]), .X(g[i]));
      \sg13g2_xor2_1 prop (.A(a[i]), .B(b[i]), .X(p[i]));
    end

    // Prefix levels at spans 1, 2, 4 and on
    // A group propagate is built only where a later level reads it.
    for (k = 1; k <= LEVELS; k = k + 1) begin : level
      for (i = 0; i < WIDTH; i = i + 1) begin : node
        if (i >= (1 << (k - 1))) begin : merge
          \sg13g2_a21o_1 gen (.A1(p[(k-1)*WIDTH+i]), .A2(g[(k-1)*WIDTH+i-(1<<(k-1))]),
                              .B1(g[(k-1)*WIDTH+i]), .X(g[k*WIDTH+i]));
          if (k < LEVELS && i >= (1 << k)) begin : group
            \sg13g2_and2_1 prop (.A(p[(k-1)*WIDTH+i]), .B(p[(k-1)*WIDTH+i-(1<<(k-1))]),
                                 .X(p[k*WIDTH+i]));
          end else begin : unused
            assign p[k*WIDTH+i] = 1'b0;
          end
        end else begin : pass
          assign g[k*WIDTH+i] = g[(k-1)*WIDTH+i];
          assign p[k*WIDTH+i] = p[(k-1)*WIDTH+i];
        end
      end
    end

    // Sum bits
    assign y[0] = p[0];
    for (i = 1; i < WIDTH; i = i + 1) begin : sum
      \sg13g2_xor2_1 bit_sum (.A(p[i]), .B(g[LEVELS*WIDTH+i-1]), .X(y[i]));
    end
  endgenerate
endmodule
