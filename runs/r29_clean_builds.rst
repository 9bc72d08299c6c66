r29 and r30: release 1.1 from one make signoff, and the core at 52%
==================================================================

r29: release 1.1's build again, in one make signoff
----------------------------------------------------

r28, release 1.1's sign-off, had been built in one folder by two invocations (synthesis to
detailed routing at f1ed71e, the ECO onwards at ddc3d77, ``r26_release_build.rst``). r29
is a clean clone of f5718a5, whose flow inputs are those of ddc3d77, with an empty build
folder, running ``make signoff`` once, 01:42 to 04:33 UTC, beside other runs.

* Every stage's database has the hash of r28's (the flow's log tables, floorplan to tree,
  and ``6_final.odb``, sha256 82fe8ce22c33). The finished GDS differs from r28's only in
  the time stamps of its records: KLayout's ``LayoutDiff`` finds the two layouts equal
  (283 cells each).
* ``signoff run`` (without ``--record``): ``SIGNOFF PASS akeley_asrc: 30 passed``, with
  ``lock`` and ``record`` among them. Every figure of its report equals r28's but the RTL
  simulation's run time.
* The project's checks then ran until ``make utilization``, which failed as on r28
  (starting utilization 54.9% against 52%).

So release 1.1 as signed off in r28 is what one ``make signoff`` builds from an empty
folder, but its starting utilization is outside the project's 2 points.

r30: the die kept, the core at the square nearest 52%
-----------------------------------------------------

Release 1.1's netlist fills 54.9% of the 2,026.08 um core at the floorplan (2.254 mm2 of
cells and banks: 0.131 mm2 of it the scan twins, 0.029 mm2 the 4,049 tie cells that the
floorplan adds for constant pins). The die-area goal (at most 7.79e6 um2) holds the die
at 2,790 um, and the old outline gave the core supply ring 60 um, of which the ring takes
31 um (8 um offset, two 10 um sides 3 um apart). ``flow/floorplan_size.py`` at 1fba6bc
keeps the die and takes the core side on the 30.24 um step that comes nearest 52% with
at least 41 um for the ring: 2,056.32 um, 53.3% at the floorplan.

A first build of 1fba6bc with a plain ``make signoff`` was stopped in global routing,
since its sign-off run would have failed ``record`` on r28's committed figures (the core
area moves by 3%). r30 is a clean clone of 1fba6bc with an empty build folder running
``make signoff SIGNOFF_ARGS=--record`` once, from 02:44 UTC, beside r29 and a CI run;
its databases equal the stopped build's up to the tree, where they were compared.

The tree step read -0.193 ns (slow) after its repair, the loop filter's select path
``sel_t[48]`` again; global routing had no overflow (24.9% of the resources used, 7.87e6
um) and read -0.342 ns after its repair (``u_sched.pass_newest[1]``); detailed routing
ended with no violation. The ECO's extracted view read -0.176 ns and +0.035 ns (slow
setup, fast hold) before its repair; it moved 23 buffers to their drivers, made 31 drivers
stronger, moved 9 leaf gates, changed 11 SRAM taps and moved input port 1's bit-clock test mux
469 um to its tree's root. The flow's final report read +0.46 ns (r28: +0.44 ns).

Sign-off (``signoff run --record``, in the same ``make signoff``): ``SIGNOFF FAIL akeley_asrc (not signed off): 27
passed; failed: clocks, electrical`` (``record`` not applicable in a ``--record`` run).

* ``electrical``: two hold delay cells at slow, ``hold32143`` (``dlygate4sd3_1``, 331.4 fF)
  and ``hold32193`` (310.5 fF), against 300 fF. ``hold32143`` sits on
  ``u_core.access_wdata[60]`` at (1,306, 839) um and drives two buffers and a diode up to
  1,400 um away, towards coefficient bank C1. The delay cell has one size, so the ECO's
  sizing for slew and load cannot help it, and the flow's extraction, 12% lighter than
  sign-off's, kept it under the limit.
* ``clocks``: port skew in shift mode 1.478 ns against 1.2 at slow, the house
  transmitter's falling-edge registers ``u_tx.sdata[0..3]`` (``sdata[3]`` at 4.318 ns
  against a flop mean of 2.84). Their clock runs from the house test mux
  ``u_mux_house_bclk`` at (2,198, 1,236) um to its tree's root buffer at (1,909, 1,089),
  437 um away, then through two ``buf_16`` and each register's own ``inv_1``. The ECO
  moves a test clock mux only when it lies more than 450 um from its root (r27, chosen on
  r26's 507 um SPI mux), so this one stayed.

Every other check passed: slack (42 items, setup and hold), corners, IR drop, routing,
antenna, grid, power, gate-level simulation, DRC (0 markers) and LVS (21 of 21), the last
two with the core ring 15.7 um from the pad cells. Figures: setup +0.138 ns
(func slow; +0.963 shift), hold +0.031 ns (fast), 1,339,588 um2 of standard cells (r28:
1,330,414), 60.1% final utilization, 6.39e6 um of wire, 86.1 mW, IR drop 1.62% against
r28's 0.45% (within 3%): VSS's worst is 19.4 mV against 5.4 mV in r28, with its average
unchanged (3.8 mV), at the cells in the corner between banks S0 and C1 (about x 2,100 to
2,300 um, y 370 to 600 um), while VDD's worst is 4.35 mV; why that corner was not traced.

The project's own checks that ``make signoff`` runs after sign-off
were not waited for. Run by hand on r30's final database, each beside its bad input, which
failed as it should:

* ``make utilization``: PASS, 53.3% at the floorplan, core 2,056.32 um square, 60.1% final.
* ``make clock-report`` (the flow's extraction): MCLK skew 0.515 ns (within 0.6, over the
  0.5 aim; r28 0.443), insertion 3.030 ns, hold buffers 0.70%, SRAM clock pins 0.120 to
  0.200 ns ahead of the flop mean (lane 3 0.120, coefficient bank 1 0.139, lanes 1 and 2
  0.146 and 0.142 against the plan's 0.15; r28 0.133 to 0.191).
* ``make check-floorplan``, ``make scan-shift`` (four chains), ``make coef-latency`` (9
  stages, one-cycle accumulate loop in every lane) and ``make xcheck``: PASS.
* ``make top-layer``: PASS (none of 79,920 routed signal nets above Metal5).

``make gds-density`` and ``make views`` were not run on r30.

Both misses are for the ECO: a single-size driver over its load limit on the flow's
extraction with sign-off's 12% margin needs a buffer at its far loads or a move towards
them, and the test clock muxes need their distance bar lowered well under 437 um, or the
port registers' arrival checked in the ECO itself. Neither was tried in this run.
