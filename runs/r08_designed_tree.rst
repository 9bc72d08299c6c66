Designed clock tree
===================

Run ``r08``: the r06 placement through ``make cts`` with ``flow/cts_clocks.tcl`` as committed
after ``758542e``, 8 threads. The stock builder of run r07 left 5 ns of skew, so the tree is now
built in four steps around it.

1. A trunk of six ``sg13g2_buf_16`` runs diagonally from the inner corner beside the
   southwest banks to the core centre and ends on ``mclk_root``. The pad had driven the
   whole first net across the die before (1.5 to 1.9 ns for that net alone). The port
   clocks' test muxes get a buffer of their own at the trunk's start.
2. Each of the 62 clock gates is copied once for every group of at most 16 of its flops
   (split by halving along the longer side), and each copy is placed at its group's
   centre: 180 copies, 242 gated nets. The builder then grows a small tree under each
   copy and one H-tree from ``mclk_root`` with the copies as its sinks.
3. The builder runs without its obstruction-aware mode. With it, the eight banks and
   their gap blockages made the builder push every H-tree buffer to the core's top
   edge, and the tree wandered across the die in chains of buffers (6.2 ns insertion
   on the same netlist). The distance between buffers went from 100 to 300 um.
4. The gated branches pass a gate and a tree of their own, so they came 0.21 ns after
   the free ones on average. Two buffers ahead of the register tree's root bring the
   two means together (2.969 and 2.966 ns). Each SRAM clock pin then gets a buffer beside
   it, fed from the tree net that puts it nearest 0.15 ns ahead of the flop mean.

``make clock-report`` on ``4_cts.odb`` (slow corner, parasitics estimated from placement)::

   Flops on MCLK: 7160, insertion min 2.497 max 3.125 mean 2.974 ns
   SRAM clock pins 2.621 to 2.926 ns, 0.048 to 0.353 ns ahead of the flop mean (plan 0.15)
   Skew 0.593 ns: latest u_core.u_loop.gen_context[4].p_low[10] 3.125, earliest coefficient bank 2's SRAM 2.344
   Hold buffers: 238, 3886 of 1146581 um2 standard-cell area (0.34%)
   PASS MCLK skew 0.593 within 0.600
   PASS MCLK insertion 3.125 within 3.500
   PASS hold-buffer share 0.339 within 8.000

The first tree of this run tapped coefficient bank 2 from a net under lane 1's clock
gate, so the SRAM was gated by the lane's enable. The sign-off tool's ``equiv`` check
found it (``1 of 2272 macro inputs differ from the synthesised netlist:
u_core.u_coef.gen_bank[2].u_coef_bank.u_macro/A_CLK``), and only nets of the free tree
are candidates now. Near that bank no free net arrives late enough, so its SRAM leads by
0.353 ns and sets the skew at 0.593 ns. Lane 0's bank leads by only 0.048 ns. The same
check runs clean on the tree that was routed.

=====================  ==========  ==========  ==========  ==========
stage                  setup slow  hold slow   setup fast  hold fast
=====================  ==========  ==========  ==========  ==========
r07, tree and repair   -5.35       -1.03       +1.75       -0.92
r08, before repair     -4.168 *    -0.696      +2.642      -0.405
r08, after repair      -0.338 *    +0.080      +3.936      +0.030
=====================  ==========  ==========  ==========  ==========

\* at the status ports ``lock[*]``, which the flow constraints give 0 ns of output delay
against MCLK. Every register-to-register path meets timing after repair. Repair added
16 buffers for setup and 238 for hold (TNS -0.90 ns on four endpoints).
