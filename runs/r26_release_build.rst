r26 to r28: release 1.1's build
===============================

The divider's first step (r26)
------------------------------

After r25's tree the worst path with sign-off's func SDC on placement estimates was the
loop divider's ``remainder[6]`` at -0.753 ns: from ``steps_left[0]`` through a compare
of the step count with the numerator shift (``steps_left - 1 == 56 + shift``, about
1.4 ns), the 30-bit trial subtraction, a 28-way fan-out of its sign and the restoring
mux. The dividend's one set bit enters on the first step, so f1ed71e marks that step with
a register and the subtraction starts at a register. The quotient is the same on every
cycle. The function checks (``signoff run --only lock,design,bench,coverage,mutants`` at
f1ed71e, run m06) passed: 12 of 12 bench runs, 99.80% lines and 99.56% branches, mutants
26 of 30 and 19 of 20 with the same survivors as m05; ``make bench-random`` passed 192 of
192 runs and the model tests 54 of 54.

r26 is a clean clone of f1ed71e with an empty build folder running ``make signoff
SIGNOFF_ARGS=--record``, 19:25 to 21:57 UTC. The tree step read::

    After taps: flops 2.974 to 3.425 ns, mean 3.173, gated mean 3.178, free mean 3.168
    Before repair, slow corner: setup -1.827 ns, hold -0.769 ns
    slow corner: setup -0.627 ns, hold 0.033 ns
    fast corner: setup 3.963 ns, hold 0.030 ns

With sign-off's func SDC on the tree's placement estimates, no internal path missed
(worst ``pass_source_slot[4]`` +0.22 ns); the divider's step was off the list. The one
miss was ``scan_out[1]`` (-0.41 ns), whose chain-end register drove the pad unbuffered
over 0.205 pF; the later repairs buffered it. Global routing had no overflow (24.0% of
the resources used) and read -0.179 ns after its repair; detailed routing took 21
minutes and ended with no violation. The ECO's extracted view read +0.044 ns and +0.067
ns (slow setup and hold) before its repair.

Sign-off (``signoff run --record``) passed 27 checks, DRC (0 markers), LVS (21 of 21),
routing, antenna, IR drop (0.37% VDD, 0.45% VSS), electrical, gate-level simulation,
equivalence, crossings, coverage and mutants among them, and failed two:

* ``slack``: setup func slow -0.174 ns, 16 endpoints, all the loop filter's select path
  (``front_pick[0]`` to ``sel_t[46]``, ``sel_t[35]``, ``sel_p[23]``). The path's slow
  stages are cells with one size only (``a22oi_1``, ``nand4_1``, ``a221oi_1``,
  ``o21ai_1``), two of which drive a buffer 116 and 175 um away (33 and 44 fF, 0.61 and
  0.65 ns). The ECO's view had read every endpoint at +0.044 ns or better before its
  reroute; r22 had shown the same kind of move (+0.062 to -0.128 ns on the SPI read path).
* ``clocks``: ``port_skew/shift/slow`` 1.455 ns against 1.2. In shift mode the SPI MISO
  register, which takes MCLK's falling edge, came 4.314 ns after the edge against a flop
  mean of 2.859: the pad passes the falling edge in 0.72 ns against 0.19 rising, and the
  SPI test clock mux lay 507 um from its tree's root, so that its ``mux2_2`` drove 95 fF in
  0.59 ns. r22, on release 1.0's netlist, had read 1.079 ns there. Why the mux lay so
  far from its tree's root in r26 was not traced.

Other figures of r26: 72,811 cells at synthesis (58,613 logic cells, 9,029 registers),
61.7% utilization, 6.18e6 um of wire, 86.2 mW on the typical corner for the 192 kHz
workload (45.9 mW in the clock network), MCLK latency 2.859 ns in shift mode.

ECO trials on r26's routed database (r27)
-----------------------------------------

Both fixes are steps of the ECO (``flow/eco.tcl``, ``flow/eco_clock.tcl``), so the
trials start from r26's detailed routing, in copies of its build folder.

* f83befd raised the ECO's sizing margin from 0.03 to 0.3 ns. The repair found 37
  endpoints within it and could size three cells and swap 15 pins' inputs; its worst
  endpoint stayed at +0.224 ns in its view. The trial was stopped during the reroute, as
  the next one contained it.
* r27 (71dc77a) adds the move of a test clock mux that lies more than 450 um from its
  tree's root to beside the root, with the antenna diodes at its pins: the SPI mux moved
  507 um with 4 diodes. ``signoff run --only slack,clocks,electrical,corners,parasitics``
  passed ``clocks`` (28 of 28) and ``electrical``; ``slack`` failed on the same select
  path, -0.084 ns at ``sel_t[46]`` with 4 endpoints, the path's cells and loads as in
  r26 within a few fF.

So the select path's miss does not come from the reroute's chance: the path leaves
nothing to size, and its two slowest stages are single-size cells driving long wires to
buffers that global placement's repair put half-way to the loads. 5da06e9 moves, in the
ECO, every such buffer on a path within 0.5 ns to its driver (two sizes stronger where
it is a ``buf_1`` or ``buf_2``), after the sizing and before the hold repair. A dry run
of that step on r27's final database and sign-off's slow parasitics, at 0.3 ns, named 24
buffers, among them both of the select path's (116 and 175 um).

r28
---

r28 is r26's build folder with the checkout moved to 5da06e9: the content keys of
synthesis to detailed routing are unchanged, so ``make signoff SIGNOFF_ARGS=--record``
rebuilt the ECO, fill, final report and GDS and ran sign-off and the project's checks.

Its ECO read the same extracted view as r26's (+0.044 and +0.067 ns), made 27 drivers
stronger, moved 28 buffers to their drivers (both of the select path's among them, at
+0.091 ns in that view), balanced MCLK (18 leaf gates, 12 SRAM taps, the SPI test mux
507 um with 4 diodes), and routed the chip again with three rounds of antenna repair
(4 and 1 nets, then none): 234 cells new, resized or moved. The ECO, fill, final report
and GDS took 22:26 to 23:16 UTC, and ``signoff run --record`` 23:16 to 00:03.

``signoff run signoff/akeley_asrc.toml -D build=build/flow -j 8 --out
build/signoff/akeley_asrc --record`` ended ``SIGNOFF PASS akeley_asrc: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. Its figures:

=======================================  ============================================
setup, func, slow / typical / fast       +0.275 / +3.381 / +4.035 ns (worst at slow:
                                         ``position_step[2]`` to a loop multiplier
                                         clock gate's enable)
setup, shift, slow                       +1.278 ns (``spi_miso``)
hold, func and shift                     +0.050 ns (fast), +0.108 ns (slow)
port skew, shift, slow                   1.170 ns against 1.2 (house ``sdata[0]``,
                                         falling edge); the SPI register is no longer
                                         the worst
MCLK latency (shift), clock-pin slew     2.843 ns, 135.6 ps at typical against 150
DRC, LVS, routing                        0 markers; 21 of 21; 0 opens, shorts, rule
                                         violations
IR drop                                  0.37% VDD, 0.45% VSS (4.39 and 5.38 mV)
power, 192 kHz workload, typical         86.2 mW, 45.9 mW of it in the clock network
cells                                    72,811 at synthesis (58,613 logic cells, 9,029
                                         registers), 80,796 placed
cell area, utilization, wire             1.3304e6 um2, 61.7%, 6.18e6 um, 561,011 vias
coverage, mutants                        99.80% lines, 99.56% branches; 26 of 30, 19 of 20
=======================================  ============================================

The select path now passes: ``sel_t[46]`` is no longer among the worst endpoints.
``signoff run --release`` at c7b8130, which adds only this record (``runs/signoff.csv``),
ended ``SIGNOFF PASS akeley_asrc: 30 passed`` with ``record`` among them
(``r28_signoff.txt``).

The project's checks in ``make signoff`` ran after the record run: ``make top-layer``
(none of 79,593 routed signal nets above Metal5), the density deck on the chip GDS, and
``make clock-report`` (MCLK skew 0.443 ns, insertion 3.029 ns, every SRAM 0.133 to
0.191 ns ahead of the flop mean, hold buffers 0.69%, on the flow's extraction) passed,
each beside its bad input. ``make utilization`` failed::

    Floorplan (2_1_floorplan.odb): core 2026.08 x 2026.08 um, utilization 54.9%
    FAIL starting utilization 54.9%, planned 52%
    6_final.odb: core 2026.08 x 2026.08 um, utilization 61.7%
    PASS core square

Release 1.1's netlist fills 54.9% of release 1.0's core, which the die-area goal holds;
52% would need a core of about 2,082 um and a die of about 2,846 um (8.10e6 um2 against
the goal's 7.79e6). The failure ended the recipe of ``make project-checks``, so the
groups after it were run by hand in the same folder on the same final database:
``make coef-latency coef-latency-fails xcheck xcheck-fails`` (9 stages and a one-cycle
accumulate loop in every lane; outputs known after reset), ``make scan-shift
scan-shift-fails`` (all four chains shift), ``make check-floorplan
check-floorplan-fails`` (``FLOORPLAN CHECK PASS``), ``make views views-fails`` (12
views) and, after the release run, ``make release-reports
SIGNOFF_OUT=build/signoff/release``. Each passed, and each bad input failed as it should.

What this build is and is not
-----------------------------

r28's synthesis to detailed routing are r26's, built from an empty folder at f1ed71e by
one ``make signoff``; the ECO onwards were built again at ddc3d77, since three ECO
commits came after r26's sign-off had failed. The flow repeats exactly at its fixed
thread counts and its stages are keyed by their inputs' content, and f1ed71e and
ddc3d77 differ only in ``flow/eco.tcl``, ``flow/eco_clock.tcl`` and documents, so one
``make signoff`` from an empty folder at ddc3d77 should build the same chip. That run
was not made, so review case N3 (one ``make signoff`` from a clean checkout) is met only
in that sense.
