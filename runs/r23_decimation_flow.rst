r23 and r24: the decimation netlist through placement and the tree
==================================================================

r23 is the first build of release 1.1's netlist: a clone of 906560f with an empty build
folder running ``make signoff SIGNOFF_ARGS=--record``, on the flow of 1.0 with the fenced
nets left out of global placement's repair (``flow/global_place_pre.tcl``, run r22).
Synthesis counted 73,993 cells and 3.14e6 um2 against release 1.0's 65,495 and 3.02e6
(the same flow on 1.0's RTL), almost all of the growth in the scheduler. Placement
passed without ``RSZ-2008`` and ended at -1.40 ns on placement estimates (1.0's RTL on
the same flow: -1.83 ns). The tree step then read::

    Balance step 2: flops 2.985 to 4.220 ns, mean 3.188, gated mean 3.218, free mean 3.163
    Before repair, slow corner: setup -2.479 ns, hold -1.892 ns
    slow corner: setup -2.640 ns, hold -1.892 ns
    fast corner: setup 0.431 ns, hold -1.032 ns

against -0.746 and +0.124 ns for 1.0's RTL. The build was stopped in global routing.

Causes
------

The hold miss was at ``u_rst_house.u_sync.q``. The tree builder copies the driver of a
clock net whose sinks lie far apart, and the house reset synchronizer was placed at the
core centre, 1.1 mm from the other house-domain flops, so the builder made
``clone_1_u_core.u_mux_house_bclk.u_mux`` beside it. The flow's SDC names the test
muxes' outputs, not the copy's, so MCLK reached the synchronizer through the copy as a
clock of its own, 2.3 ns later than the house clock.

The worst setup path ran through 36 ``rebuffer`` cells in a row on the loop divider's
remainder path (-2.145 ns). The tree step's repair had strung them, as the placement
repair is known to do on this kit, and the placement step already takes such chains
out, while the tree step did not.

Fix and rerun (r24)
-------------------

``flow/cts_clocks.tcl`` makes the test clock muxes firm before the builder runs, which
it leaves alone, and ``flow/cts_repair.tcl`` takes the rebuffer chains out after its
setup repair and repairs those paths again without buffering
(``flow/rebuffer_chains.tcl``, shared with the placement step). r24 ran the tree step
again on r23's placement::

    Balance step 2: flops 2.985 to 3.592 ns, mean 3.188, gated mean 3.217, free mean 3.164
    [INFO FLW-0920] Removing 203 chained rebuffer cells.
    slow corner: setup -1.899 ns, hold 0.064 ns
    fast corner: setup 3.696 ns, hold 0.030 ns

The latest MCLK flop fell from 4.22 to 3.59 ns with the copy gone.

===================================  ==========  ==========
After the tree, slow corner          r23         r24
===================================  ==========  ==========
latest flop (ns)                     4.220       3.592
setup, flow SDC (ns)                 -2.640      -1.899
hold, flow SDC (ns)                  -1.892      +0.064
setup at the fast corner (ns)        +0.431      +3.696
===================================  ==========  ==========

Open
----

With sign-off's func SDC on placement estimates, r24's misses are the ``lock`` outputs
and one scan output; the worst internal path is -0.049 ns::

    lock[3] (output)    8.420    9.999   -1.579 (VIOLATED)
    lock[2] (output)    8.420    9.657   -1.237 (VIOLATED)
    lock[0] (output)    8.420    8.827   -0.407 (VIOLATED)
    lock[1] (output)    8.420    8.782   -0.362 (VIOLATED)
    scan_out[1] (output) 8.420   8.498   -0.078 (VIOLATED)

``lock[p]`` comes straight from the loop filter's ``ctx_track[p]``, which drives five
loads inside the loop and the pad. In 1.0's placement these flops lay about 1.6 mm from
the south lock pads; the scheduler's new logic has pushed the loop filter to the
northwest, and ``ctx_track[3]`` now lies 2.85 mm from ``pad_lock_3``, so 1.15 ns of its
clock-to-output and 4.8 ns of the pad into 10 pF leave no room. The likely fix is an
output register for each ``lock`` bit placed at its pad, as the SRAM read registers are
placed at their pins, which is an RTL change with this report as its reason. It was not
made in this run. r24's placement is not the committed flow's either: the placement step
was not rerun after the chain procedure moved to its own file, which changes nothing in
what it does.
