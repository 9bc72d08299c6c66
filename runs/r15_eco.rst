Placement without the timing-driven repair, and the ECO on the routed wires
==========================================================================

Runs ``r15`` to ``r19`` followed for the three misses of r14 (``NW.b1`` beside the
turned banks, one setup endpoint in the loop filter, a few pins over slew and load).
The RTL is the frozen 751886e.

r15, placement without the timing-driven repair
-----------------------------------------------

Every change to the rows or fences before global placement had stopped its
timing-driven repair on ``RSZ-2008`` (wire step options empty), each time on another
net. The first idea was to place without it (``GPL_TIMING_DRIVEN = 0``), with the 3 um
row cut and the tie cells out of the fences. Global placement then ran through, but the
repair after placement started from far worse timing::

    r14  [INFO RSZ-0094] Found 248 endpoints with setup violations.   WNS -2.563
    r15  [INFO RSZ-0094] Found 2554 endpoints with setup violations.  WNS -10.539

After 1,880 iterations r15 still stood at -0.820 ns (TNS -167 ns), where r14 had ended
at +0.157 ns, so the run was stopped. The repair inside timing-driven placement adds
7% of area in buffers early and weights the critical nets, and the flow needs both.

A fence for the loop filter was set up too. Kept as a module, the loop filter has
22,025 cells (about 363,000 um2), which at half density needs a band 1,641 um wide
between the interpolator and lane 2's strip, more than the 1,238 um between the lane
strips. The fence was dropped.

The floorplan now stays as r14 had it, and global placement with it. The rows that end
beside a bank are trimmed to 3 um right after global placement, and each tie cell moves
to the mean of its loads there (``flow/regions_off.tcl``), so global placement sees
exactly r14's input.

r16, ECO on r14's routed database
---------------------------------

The flow's final report read the loop filter's worst path at +0.372 ns where sign-off
read -0.055 ns. The flow extracts with the platform's ``rcx_patterns.rules``; sign-off
uses the kit's ``IHP_rcx_patterns.rules``, sets 20 ohm on each of Via1 to Via4, and
scales capacitance by 1.12 at slow and 0.88 at fast. ``flow/eco.tcl`` extracts the
same way. On r14's routed database it read exactly sign-off's figures::

    ECO before repair, slow corner: setup -0.055 ns, hold 0.203 ns
    ECO before repair, fast corner: setup 4.082 ns, hold 0.066 ns

Three ways of repairing and rerouting were tried on that database:

=====================================================  ==========================================
trial                                                  result
=====================================================  ==========================================
repair_design and repair_timing; reroute changed nets  first pass of the detailed router at 660,000
                                                       violations, and ``DRT-1010`` on wires into
                                                       bank and pad pins that it had drawn itself
same; every signal wire removed, reroute               0 violations, 44 antenna violations mended;
                                                       setup -1.090 ns: a ``buf_1`` added for
                                                       fanout drove 214 fF
sizing only (3 drivers two steps up, setup by sizing   0 violations; setup +0.027 ns, hold
and pin swaps); every signal wire removed, reroute     +0.223/+0.069 ns; 7 pins over slew, all
                                                       within 0.1 ns of their limits
=====================================================  ==========================================

Buffers that the resizer adds get no wire in the extracted view (``EST-0027``), so the
ECO sizes only. Rerouting from fresh guides moves every wire a little, so the last trial
left some pins that had just met their slew limit just over it (0.39 ns against 0.38 at
fast on two coefficient banks' ``A_BM`` pins). The BIST pins among them are the tie cells
of r14's placement, which the flow now moves.

The ECO runs as the first step of the fill stage (``PRE_FILLCELL_TCL``), so that it can
be changed without routing again.

r17, 5348ef2 on a clean clone
-----------------------------

The whole flow with the row trim, the tie cells at their loads and the ECO. Placement
ended at +0.154 ns (r14: +0.157). The rows were trimmed 538 times and 3,722 tie cells
moved to their loads. Before the ECO the kit's extraction read setup -0.037 ns (three
endpoints in the SPI read path) and fast hold -0.003 ns at lane 2's ``A_DIN[4]``. The
ECO made four ``buf_1`` drivers of lane 2's ``A_DIN`` pins stronger and sized two gates,
which brought setup to +0.171 ns, and its hold repair reached +0.030 ns. After rerouting::

    ECO after repair, slow corner: setup 0.125 ns, hold 0.104 ns
    ECO after repair, fast corner: setup 4.099 ns, hold 0.017 ns

One pin was over its slew limit: lane 2's ``A_DIN[34]``, whose wire the reroute made
25% longer (63 to 79 fF), went from 0.565 to 0.704 ns against 0.595. The ECO now picks
its drivers on 25% more capacitance, and r17 was stopped before sign-off.

r18, edca86f on a clean clone
-----------------------------

The same build with drivers picked on 25% more capacitance (16 made stronger, among them
``A_DIN[34]``'s). Sign-off passed 27 checks, slack and electrical among them, with setup
+0.146 ns and hold +0.015 ns (fast), the figures of the ECO's own extraction. ``NW.b1``
is gone with the 3 um trim. Two checks failed::

    FAIL  routing      4 of 8 items passed
            fail rules/Min_Area/Metal2: 16722
            fail rules/Min_Area/Metal3: 1948
            fail rules/Min_Area/Metal4: 571
            fail rules/Metal_Spacing/Metal2: 18
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

The ECO had extracted the rerouted chip once more to report its slack, just before the
database was written. ``extract_parasitics`` rewrites the wires it reads and drops the
detailed router's patches: on r17's routed database 20,000 nets held 32,815 patch shapes
before it and none after. That second extraction is gone from the ECO.

r19, 072cb56
------------

The r18 build from the ECO on, with the second extraction gone. The ECO made the same
choices (16 drivers, 2 gates, hold repaired), and sign-off passed every check::

    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS akeley_asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==============  ==============
figure                             r14             r19
=================================  ==============  ==============
setup, func, slow                  -0.055 ns       +0.146 ns
hold, fast                         +0.066 ns       +0.015 ns
pins over slew / load              15 / 1          0 / 0
DRC markers counted                416 (NW.b1)     0
wire length                        6.580 m         5.493 m
MCLK skew (``make clock-report``)  0.414 ns        0.633 ns
MCLK insertion                     2.939 ns        3.030 ns
hold buffers                       0.63%           0.74%
=================================  ==============  ==============

The project's clock report failed on the skew limit of 0.6 ns: the latest sink is a
loop-filter flop (``gen_context[4].t_high[26]``, 3.030 ns) and the earliest lane 1's
SRAM clock pin (2.226 ns). The ECO removes the clock nets' wires with the rest and
routes them from fresh guides, which moved the latest arrival from 2.939 to 3.030 ns.
That cause was not checked when this was written, and it is wrong: r19's routing read
0.663 ns before the ECO, and the cause is in the tree (``r20_clock.rst``).
The other own checks passed on r19's final database, each beside its bad input (floorplan,
scan shift, utilization, coefficient latency, four-state reset, top layer, density of the
chip GDS, views and the release reports).
