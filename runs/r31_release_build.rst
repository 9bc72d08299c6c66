r31 and r32: the ECO's two fixes and release 1.1's build
========================================================

r30 (``r29_clean_builds.rst``) built the 2,056.32 um core and failed two sign-off
checks. Both came from the ECO (``flow/eco.tcl``, ``flow/eco_clock.tcl``), so 9c1ea6b
changes only those two files.

What r30's misses were
----------------------

* ``electrical``: ``hold32143`` and ``hold32193`` (``sg13g2_dlygate4sd3_1``) drove 331.4 and
  310.5 fF at slow against 300. Both were added by the hold repair after global routing
  (10 hold buffers there; neither is in the tree step's database). The ECO's extracted
  view, with its 25% capacitance margin, already named both as drivers over their limit,
  but the delay cell comes in one size, so the sizing had nothing to offer and left them.
* ``clocks``: in shift mode the house transmitter's falling-edge registers came 1.478 ns
  after the flop mean, against 1.2. The trunk hangs the port domains' test clock muxes on
  ``mclk_test_feed`` at its end (``flow/cts_clocks.tcl``), but the tree builder took the
  feed for one of its sinks: on r30's global-route database the feed's input was
  ``clknet_leaf_76_mclk_root``. The path in shift mode at slow, read with the platform's
  estimates: the pad's fall 0.83 ns, the trunk and five tree levels to the leaf, the feed
  (``buf_8``) and a repair ``buf_16``, the house mux (``mux2_2``, 0.49 ns into its 437 um
  wire to its tree's root), two ``buf_16`` of the house tree and each register's own
  ``inv_1``: +1.567 ns after the mean in that view.

The trial on that database (the feed's input moved, with the platform's estimates, in
the shift mode's constraints, ``get_fanin``/``get_fanout`` of every port for its
registers):

==========================  ===============  ===============  ================
feed's input                 transmitter      receiver 3       SPI (rising)
==========================  ===============  ===============  ================
leaf 76 (as built)           +1.567 ns        +1.201 ns        above -0.111 ns
``clknet_0_mclk_root``       +0.611 ns        +0.261 ns        -0.568 ns
``clknet_1_1_0_mclk_root``   +0.741 ns        +0.386 ns        -0.442 ns
==========================  ===============  ===============  ================

The root's output gives the smallest largest deviation, so the balance moves the feed
there.

The ECO at 9c1ea6b
------------------

* A driver over its slew or load limit that has no stronger size gets a ``buf_8`` beside
  it that takes all its loads, antenna diodes included (``FLW-0926``).
* A hold cell that the ECO's own repair adds more than 150 um from the centre of its
  loads moves to that centre (``FLW-0929``); this view gives a new net no wire
  (``EST-0027``), so the repair cannot see such a wire.
* The balance first moves ``mclk_test_feed``'s input to the output of
  ``clkbuf_0_mclk_root`` (``FLW-0951``).
* ``eco_signal_loads`` is the one list of a net's gate loads for both scripts.

The eco.tcl comment above the hold-cell move at 9c1ea6b says that r30's two delay cells
came from the ECO's repair; they came from the repair after global routing (above). The
comment was corrected after the release, and the code was not changed.

r31: the ECO on r30's route
---------------------------

A clone at 1fba6bc with an empty build folder ran ``make route`` (07:10 to 08:35 UTC);
its ``5_2_route.odb`` has the same sha256 as r32's (7d69a3a3407118b3...). The clone then
moved to 9c1ea6b, which changes no input up to routing, and ran ``make final``. The ECO's
log:

* extracted view before repair: setup -0.176 ns (slow), hold +0.035 ns (fast), as in r30;
* ``hold32143`` and ``hold32193`` each drive a new ``buf_8`` (``eco_split_0``,
  ``eco_split_1``), 31 drivers made stronger, 23 buffers moved to their drivers;
* ``mclk_test_feed`` from ``clknet_leaf_76_mclk_root`` to ``clknet_0_mclk_root``, its
  input from 2.455 to 1.439 ns in the ECO's view; 9 leaf gates moved, 11 SRAM taps
  changed, input port 1's test mux moved 469 um to its root, as in r30;
* setup repair by sizing to +0.103 ns in the view; hold repair inserted 38 hold buffers
  (the SPI read synchroniser and ``ctx_wr_data`` in the shift mode's paths, now
  launched earlier); no hold cell lay more than 150 um from its loads (``FLW-0930``: 0
  moved); 313 cells new, resized or moved; the reroute ended with 0 violations after two
  rounds of antenna repair.

``signoff run --only timing`` on r31's final database passed all 8 groups (setup +0.241
ns at slow, hold +0.028 ns at fast, port skew 0.649 ns). A whole ``signoff run`` without
``--record`` (after ``make gds``) then passed 29 checks and failed only ``record``, whose
committed figures were still r28's (core area 4.2285e6 against 4.105e6 um2, excepted
endpoints 19,226 against 19,222).

r32: release 1.1 from an empty folder
-------------------------------------

A clean clone of 9c1ea6b with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` once, from 08:10 UTC, beside r31 for its first two hours.

Stages (UTC, first two hours beside r31): synthesis done 08:11, floorplan 08:12,
placement 08:34, tree 09:05, routing 09:47, ECO and fill 10:13, final report 10:19, chip
GDS with seal ring and fill 10:25, ``signoff run --record`` 10:25 to 11:04, then the
project's checks. ``5_2_route.odb`` and ``6_final.odb`` (sha256 535fab2f871b...) equal
r31's, so r31's log above is r32's ECO.

* ``signoff run --record`` (in the ``make signoff``): ``SIGNOFF PASS akeley_asrc: 29
  passed; not applicable: frozen, rebuilt, levels, faults, record`` (``record``: 15
  figures written to ``runs/signoff.csv``, not compared).
* ``signoff run --release`` on the same build, with those figures: ``SIGNOFF PASS akeley_asrc: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with ``lock`` and ``record`` (17 of 17 items) among them
  (``r32_signoff.txt``).
* Figures: setup +0.241 ns (func slow; +3.396 typical, +4.119 fast; shift +1.974 slow),
  hold +0.028 ns (fast, both modes), port skew 0.649 ns (func, SPI ``miso`` against
  1.5) and 0.623 ns in shift (house ``sdata[3]`` against 1.2), 1,340,268 um2 of standard
  cells, 60.1% final utilization, 6.39e6 um of wire, 86.1 mW, IR drop 0.36% (VDD) and
  1.62% (VSS, 19.5 mV at the cells between banks S0 and C1, as in r30), 0 DRC markers,
  LVS 21 of 21.
* Against r28's figures (the committed ones until now): core area 4.2285e6 against
  4.105e6 um2 (the larger core), excepted endpoints 19,226 against 19,222 and timed
  endpoints 60,428 against 60,426 (not traced), hold +0.028 against +0.050 ns, setup
  +0.241 against +0.275 ns.

The project's checks in the same ``make signoff``, each beside its bad input:

* ``make top-layer``: PASS, no shape of 79,960 routed signal nets above Metal5 (its bad
  input, one shape above, fails).
* ``make gds-density``: PASS, the kit's density deck finds no marker on the chip GDS; the
  flow's GDS without fill fails it (``M2Fil.h`` and others), and a GDS without TopMetal2
  fill fails the finishing check.
* ``make clock-report`` on the flow's extraction: skew 0.509 ns (within 0.6, 9 ps over the
  0.5 aim; latest a loop filter context 4 flop at 3.022 ns, earliest coefficient bank 2's
  pin at 2.354 ns), insertion 3.022 ns, SRAM leads 0.122 to 0.200 ns, hold buffers 609
  (0.75% of the standard-cell area); the zero-skew limits and the database without a tree
  fail it.
* ``make utilization``: PASS, 53.3% at the floorplan, core 2,056.32 um square, 60.1% final;
  a short core fails it.
* ``make coef-latency``: PASS, 9 stages from coefficient address to accumulator in every
  lane, 56 of 56 accumulator bits in one cycle; both damaged netlists fail it.
* ``make xcheck``: PASS, every output known for 6 us after ``reset_n`` rose; the damaged
  netlist fails it (689 samples with X or Z).
* ``make scan-shift``: PASS, all four chains (2,258, 2,258, 2,258 and 2,255 flops) shift
  their pattern through; a broken chain fails it.
* ``make check-floorplan`` on the final database: PASS (lanes in their strips, read
  registers 30.3 to 43.6 um from their pins, 16 pad straps); a turned bank fails it.
* ``make views``: 12 views written; a broken set fails it. ``make release-reports`` wrote
  ``runs/release_clock.txt`` and ``runs/release_timing.txt``, and was then run again on
  the release run's folder; those are the committed files.

On the release run's slow parasitics (``runs/release_clock.txt``) the MCLK skew is
0.525 ns, insertion 3.115 ns and the SRAM leads 0.108 to 0.194 ns; at fast 0.224 ns and
1.343 ns.
