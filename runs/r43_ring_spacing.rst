r43: the core ring's sides 5 um apart (TM2.bR), release 1.4
===========================================================

Release 1.3 (r41) breaks the kit's recommended rule TM2.bR (5 um of space beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um) at 2 places,
(1394.88, 347.16) and (1394.88, 2442.48): the middle of the gap between the core ring's
VDD and VSS sides on the south and north, which run on TopMetal2, 10 um wide and 3 um
apart, over about 2,090 um.

Change
------

3d5e539 sets the ring's spacing to 5 um on both layers (``flow/pdn.tcl``). The inner
(VSS) sides stay where they were; the outer (VDD) sides move 2 um out, and the pad straps
follow (``FLW-0940``). The core, the rows and the stripes do not change.

The same commit adds ``make topmetal2`` (``scripts/topmetal2_drc.py``): the kit's
TopMetal2 table with its recommended rules on the whole chip GDS in flat mode, and TM2.bR
again without shielding. The kit writes TM2.bR as a separation check between all
TopMetal2 and its wide part; with KLayout's default shielding, two wide lines shield each
other, so the kit's deck, and the sign-off run's ``drc`` that uses it, does not report
them. Its bad input (``make topmetal2-fails``) gives 1 marker from the kit's deck and 2
unshielded.

On a GDS of the floorplan's TopMetal2 alone (power shapes and pad cells, no fill, written
from ``2_floorplan.odb`` by a script outside the tree), the old ring gave the 2 markers
above, unshielded only, and the new ring none.

Run
---

r43 ran in a working checkout at 04e1e9a with 3d5e539's ``flow/pdn.tcl``, from an empty
build folder on a new machine: ``make synth``, ``make floorplan`` (first with the old
ring, then again with the new), ``make gds`` (8 threads, routing 12), then ``make
topmetal2`` and ``make signoff-run SIGNOFF_ARGS=--record NUM_CORES=10``. The stage keys
are those of 3d5e539.

======================================  ======================================  ===========
stage (flow's figures, slow corner)     r43                                     r41
======================================  ======================================  ===========
tree, after repair                      -0.210 ns                               -0.210 ns
global route, after its repair          -0.416 ns, ``zero_count[29]``           -0.416 ns
detailed route                          0 violations                            0
ECO, extracted, before its repair       -0.230 ns                               -0.311 ns
final report                            +0.22 ns                                +0.23 ns
======================================  ======================================  ===========

Sign-off (``--record``): ``SIGNOFF PASS akeley_asrc: 29 passed`` (``r43_signoff.txt``).
Setup +0.101 ns at slow (SPI read word register path; ``scan_out[0]`` +0.101 ns), hold
+0.063 ns at fast in ``shift`` and +0.089 ns at fast in ``func``, shift output setup
+1.713 ns, IR 0.35% VDD and 1.69% VSS, power 87.68 mW, cell area 1.3673e6 um2, DRC 0
counted markers, LVS 21 of 21. ``make topmetal2`` on r43's chip GDS: no marker (the kit's
table took 8.5 minutes). ``make top-layer`` and its bad input, and ``make gds-density``,
passed.

Release run
-----------

On r43's build, in a clean checkout of 9f98de5 (the same stage inputs; ``make gds`` found
every stage up to date), one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_OUT=build/signoff/release NUM_CORES=10`` ran from 16:10 to 17:54 UTC (28 December) with no
make error:

* ``signoff run --release``: ``SIGNOFF PASS akeley_asrc: 30 passed``, ``lock`` and
  ``record`` among them (``r43_release_signoff.txt``), in 45 minutes; its figures equal
  the ``--record`` run's.
* ``make top-layer``: no shape of 81,288 routed signal nets above Metal5.
* ``make gds-density``: no marker; ``make topmetal2``: no marker.
* ``make clock-report`` on the flow's extraction: MCLK skew 0.544 ns, insertion 3.047
  ns, SRAM clock pins 0.134 to 0.187 ns ahead of the flop mean (all within the plan's
  0.15 +- 0.05 ns), 620 hold buffers, 0.745% of the standard-cell area.
* ``make utilization``: 54.0% at the floorplan, 60.7% final, core square.
* ``make coef-latency``: 9 stages from coefficient address to accumulator and 56 of 56
  accumulator bits in one cycle, in every lane. ``make xcheck``: no unknown output after
  reset.
* ``make scan-shift``: chains of 133, 132, 132 and 135 bits shift out unchanged.
* ``make check-floorplan``: 0 failed, pad straps 16 of 16.
* ``make views``: 12 views.
* Every bad input failed as expected: top layer, density (unfilled GDS), finishing
  (covered die), TopMetal2, clock report (zero skew limit, no tree), utilization (short
  core), coefficient latency (two cases), four-state reset, scan shift (broken chain),
  floorplan (five cases) and views (no database, cut-off and empty views).
* ``make release-reports``: at slow on the release run's parasitics MCLK skew 0.567 ns
  (latest flop in context 2, earliest the output buffer), insertion 3.140 ns, SRAM
  leads 0.127 to 0.183 ns; at fast skew 0.287 ns and insertion 1.400 ns. The reports
  were written again at 12ac75d with ``LAYOUT=r43``, which changed only their first
  line (``release_clock.txt``, ``release_timing.txt``).

Why the ECO's extracted slack differs from r41's (-0.230 against -0.311 ns) with the
same routed stages before it was not traced. ``routed_r43.png`` is drawn by
``scripts/layout_picture.py``.
