First routed chip and whole sign-off runs
=========================================

Runs ``r08`` to ``r11`` took the designed tree through global and detailed routing,
the flow's GDS, the seal ring and fill (``scripts/gds_finish.py``) and ``signoff run``.
Each run fixed what the sign-off report of the one before showed. Routing ran at 12
threads and the tree at 8. Detailed routing ended with no violation every time, in
about 18 minutes.

r08, routed
-----------

The first routed database (``signoff run --only logic,timing,layout``) showed three
faults of the flow:

* ``routing``: 166 shorts, ``VDD to VSS on TopMetal2 at 1395.000 1395.000 um``. The
  global-route hook had joined the eight bond-pad pins of each supply port into one box
  across the die.
* ``electrical``: 588 pins over the slew limit, worst ``u_core.u_gate_coef.u_cell_leaf12/SCE
  7.885 ns``, and 89 loads on ``u_core.u_sched.lane_clock_enable``. The gate copies had
  multiplied the loads on the enable and test-enable nets after placement's repair.
* ``slack``: hold in the shift mode -0.137 ns, from ``u_core.u_rx1.frame_data[74]`` to
  ``gen_lane[3].u_lane.wdata_q[2]``. The test clock of the receivers was taken from the
  trunk's start and came 1.1 ns ahead of the core.

r09, whole run
--------------

Supply pins kept apart, ``repair_design`` after the gates are copied, and the test clock
from the trunk's end. Everything passed but ``electrical``, ``slack`` and ``routing``
(``top_layer``), and the run was stopped in ``drc`` after 95 minutes to make room for
r11. By then the decks had found ``NW.b1`` 366 times and ``Pad.fR`` 854 times. The
``NW.b1`` markers lie in the 1.6 um between the last cell of each row and the NWell of a
turned bank (east and west). The ``Pad.fR`` markers lie between the kit's bond pad and
its I/O cell.

* ``setup/func/slow``: -1.561 ns at the gating check of
  ``u_loop.gen_context[1].gen_gate[3].u_gate.u_cell_leaf1``, whose enable net from an
  ``o21ai_1`` carries 261 fF and 3.9 ns of slew.
* ``hold/func/fast``: -0.027 ns at ``gen_lane[0]``'s SRAM ``A_DIN[13]``.

r10 and r11
-----------

Repair at global route, which had been skipped, made little difference on its own (r10:
setup -1.212 ns, slew 3.64 ns on the same kind of net). Antenna diodes are placed after
that repair and load the long enable nets further. With a slew margin of 50%, a load
margin of 25% and a hold margin of 0.1 ns for the repair at global route, r11 meets
every slack item in both modes at the three corners.

=========  =========  =========  ==========  ========  =========  ===========
run        setup      hold       slew pins   cap pins  shorts     signoff
=========  =========  =========  ==========  ========  =========  ===========
r08        -1.392     -0.137     588         42        166        partial
r09        -1.561     -0.027     80          28        0          stopped in drc
r10        -1.212     -0.029     58          28        0          partial
r11        +0.144     +0.030     0           3         0          whole
=========  =========  =========  ==========  ========  =========  ===========

Slack in ns, worst over modes and corners, as ``signoff run`` extracted it. The r11 figures
and verdict are in ``runs/r11_signoff.txt``.

``make clock-report`` on r11's ``6_final.odb`` with the flow's extracted parasitics::

   Flops on MCLK: 7160, insertion min 2.287 max 2.955 mean 2.768 ns
   SRAM clock pins 2.494 to 2.586 ns, 0.182 to 0.274 ns ahead of the flop mean (plan 0.15)
   Skew 0.570 ns: latest u_core.u_loop.gen_context[3].d_low[0] 2.955, earliest coefficient bank 2's SRAM 2.230
   Hold buffers: 249, 4066 of 1153597 um2 standard-cell area (0.35%)
   PASS MCLK skew 0.570 within 0.600
   PASS MCLK insertion 2.955 within 3.500
   PASS hold-buffer share 0.352 within 8.000

``runs/routed.png`` is r11's final layout, drawn by ``scripts/layout_picture.py``.
