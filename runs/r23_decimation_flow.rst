r23 to r25: the decimation netlist through placement and the tree
=================================================================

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

``lock[p]`` came straight from the loop filter's ``ctx_track[p]``, which drives five
loads inside the loop and the pad. In 1.0's placement these flops lay about 1.6 mm from
the south lock pads; the scheduler's new logic has pushed the loop filter to the
northwest, and ``ctx_track[3]`` lay 2.85 mm from ``pad_lock_3``, so 1.15 ns of its
clock-to-output and 4.8 ns of the pad into 10 pF left no room. r24's build went on
through global routing, which had no overflow (23.7% of the routing resources used) and
read -0.443 ns at ``spi_irq`` after its repair, and detailed routing ended with no
violation in 44 minutes. Its ECO and sign-off were not run.

Status registers at the pads (r25)
----------------------------------

400934a registers the ``lock`` outputs (an RTL change for this report, named in the
specification's RTL freeze), and ``flow/read_registers.tcl`` moves the four lock
registers and the SPI interrupt's register to the core edge nearest their pads after
global placement (1a7fbb2). r25 is a clean clone of 400934a with that version of the
file, built through the tree (``make cts``)::

    [INFO FLW-0922] Status registers: 4 buffers removed, 5 registers moved to their pads.
    After taps: flops 2.937 to 3.376 ns, mean 3.109, gated mean 3.118, free mean 3.102
    Before repair, slow corner: setup -2.304 ns, hold -0.719 ns
    [INFO FLW-0920] Removing 108 chained rebuffer cells.
    slow corner: setup -1.162 ns, hold 0.151 ns
    fast corner: setup 4.066 ns, hold 0.031 ns

With sign-off's func SDC on r25's tree and placement estimates, no status output is
among the 30 worst endpoints any more. The worst are now the loop divider's remainder
(-0.753 ns at ``remainder[6]``, from ``steps_left[0]`` through about 35 cells of the
divider's step) and the loop filter's P update (-0.26 ns at ``p_high``), where release
1.0's tree step read -0.746 ns worst. The divider's step takes the numerator shift, which
release 1.1 computes as the rate class's shift less the port's factor, so that path is
the next to read. Nothing was routed in r25. Its placement is drawn in ``placed_r25.png``
(``scripts/layout_picture.py``); flat synthesis keeps the module name on only part of the
scheduler, so much of it is drawn as other logic.

=================================  ==========  ==========  ==========
After the tree, slow corner        r23         r24         r25
=================================  ==========  ==========  ==========
flop arrivals (ns)                 2.99-4.22   2.99-3.59   2.94-3.38
setup, flow SDC (ns)               -2.640      -1.899      -1.162
hold, flow SDC (ns)                -1.892      +0.064      +0.151
worst setup endpoint               divider     ``lock[3]`` divider
=================================  ==========  ==========  ==========
