r35 to r38: the mended RTL laid out and signed off
==================================================

The RTL of 9547f05 (the three mends of release 1.1's faults) had no closed layout after
r33 (``r33_mended_rtl.rst``). Runs r35 to r38 close it with one synthesis change and two
ECO changes, and no RTL change.

Cause of r33's misses
---------------------

r33's worst path, from the loop filter's multiplier into a context's wide field, had
about 70 gates, nearly all a chain of ``nand2`` and ``nand3`` cells through the back
unit's 60-bit sum of ``back_x``, ``back_y`` and ``scaled`` (``asrc_loop.sv``,
``back_result``). Yosys maps that adder with Kogge-Stone carries, but ABC's area script
recovers area up to the least depth of the whole module it maps, and inside the loop
filter that depth is set by other cones, so the carries were mapped back into a chain.
Placement then spread the adder's loads, the five contexts' wide fields, across the core.

6fe79aa moves the one ``$add`` that drives ``back_result`` into a module of its own
(``asrc_loop_back_adder``, instance ``u_back_adder``) in ``flow/synth_keep.tcl``, kept
through synthesis like the lanes and flattened with the netlist; synthesis stops unless
exactly one such adder is found. On its own, the adder is mapped to its own least depth.
Synthesis of the same RTL, timed with the sign-off SDC, ideal clocks and no wires:

==============================================  ===============  ===============
measure                                         r33 (9547f05)    r35 (6fe79aa)
==============================================  ===============  ===============
worst path into a context wide field            +1.272 ns        +3.288 ns
worst MCLK path outside the SRAM outputs        +0.679 ns        +1.060 ns
MCLK endpoints within 2.5 ns                    1,055            649
cells at synthesis                              74,896           74,604
cell area                                       3,151,900 um2    3,148,694 um2
==============================================  ===============  ===============

r35: 6fe79aa from an empty folder
---------------------------------

A clean clone of 6fe79aa with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 07:16 UTC. The flow's own figures (slow corner, its
estimates):

======================================  ===================================  ===========
stage                                   r35                                  r33
======================================  ===================================  ===========
placement, after repair                 +0.152 ns, 0 endpoints               -0.84 ns
tree, after repair                      -0.505 ns (``scan_out[1]``, 2)       -1.249 ns
global route, after its repair          -0.083 ns (``pass_newest[14]``, 9)   -1.691 ns
global route overflow                   none (24.4% of the resources)        none
detailed route                          0 violations                         --
======================================  ===================================  ===========

Placement took 30 minutes (r33: 50), and the routed database was written at 08:05.

The ECO (``flow/eco.tcl``) then read, on its extraction before repair, setup +0.315 ns
and hold +0.201 ns at slow, hold +0.051 ns at fast, and stopped in its reroute with
``GRT-0232`` (routing congestion too high): after its 462 changed cells and clock moves,
the incremental router, given all 81,239 nets at once, left congestion that the route
stage's whole global routing of the same chip did not have. A probe on r35's routed
database without the ECO's changes: the incremental pass with ``-allow_congestion``
reported nothing, and a whole ``global_route`` with 30 congestion iterations after it had
no overflow (24.46%) in 13 s. 98d10b5 makes the ECO's incremental pass only close the
incremental mode and takes the guides from a whole global routing with the route
stage's 30 congestion iterations, which stops on any overflow that it cannot remove.

The same folder at 98d10b5 (route kept, since its stage keys did not change) then ran
the ECO again: its whole global routing removed the overflow in 8 extra iterations (24.49%
of the resources), and detailed routing ended with 0 violations after three rounds of
antenna repair. Sign-off with ``--record`` failed ``slack`` on hold alone, on one path in
both modes and at all three corners:

* ``_92031_/Q`` through the ECO's split buffer ``eco_split_0`` and ``place26562`` into
  coefficient bank 2's ``A_DIN[14]``: -0.023 ns at slow, -0.014 ns typical, -0.013 ns
  fast (bank 1's ``A_DIN[14]`` at fast).

Setup passed at every mode and corner. The ECO had split that flop's net, the
coefficient access's write data bit 14 (``u_core.access_wdata[14]``), because the flop
(``sg13g2_sdfrbpq_2``, no larger size) was over its load limit on the ECO's 25% margin.

That sign-off run was stopped after 768 s by mistake (it shared a process group with
r36, which was stopped to free cores). Twenty of its checks had ended by then, and only
``slack`` had failed. The rest were run on a copy of the folder (``signoff run --only
power,ir,routing,gatesim,rtl,mutants,drc,lvs,goals``): ``routing``, ``power``,
``gatesim``, ``drc``, ``ir``, ``rtl``, ``mutants`` and ``lvs`` (21 of 21) passed;
``goals`` failed only for want of the die area, which the ``size`` check measures and
that run left out.

r36: 98d10b5 from an empty folder, stopped
------------------------------------------

A clean clone of 98d10b5 with an empty build folder started at 08:57 UTC beside r35, to
show that a build from an empty folder gives r35's chip. Its placement (``3_place.odb``)
and tree (``4_cts.odb``) are bit for bit r35's; its global routing's repair read the same
figures, line for line, while its ``5_1_grt.odb`` differs from r35's in its bytes (not
traced). It was stopped in detailed routing at 09:58 to free the cores.

r37: hold margin 0.1 ns in the ECO (f200895)
--------------------------------------------

f200895 made the ECO repair hold to 0.1 ns in its view, as the repair at global route
does, on the view that the reroute alone had moved the path. r35's folder at f200895
rebuilt the ECO onwards (102 hold buffers against 34) and sign-off failed hold on the same
path by more: -0.103 ns at slow, -0.075 typical, -0.056 fast, setup met. So the margin
was not the cause. The split had moved the loads to a new net without parasitics and
left the old net's extracted wire on the flop's side, so the ECO's view timed the flop
slow into the whole wire and the buffer fast into none, and the loads came at least 0.15
ns later in that view than on the routed chip. The run was stopped there.

657e9ef keeps the 0.1 ns margin and makes a split move the driver onto a new net to the
buffer, while the buffer drives the old net with its loads and extracted wire. That wire
then has no driver pin in the view, so the loads are timed as reached at once, early for
hold, and the repair gives them their margin. The ECO now logs the worst hold slack
through each split net's loads before and after its hold repair.

r38: release 1.2
----------------

A copy of r35's folder at 657e9ef rebuilt the ECO onwards (the earlier stages' content keys are
unchanged) and ran ``make signoff SIGNOFF_ARGS=--record``. The ECO read::

    ECO: hold before its repair through split net u_core.access_wdata\[14\]: -0.536 ns, to u_core.u_coef.gen_bank[2].u_coef_bank.u_macro/A_DIN[14].
    ECO: hold after its repair through split net u_core.access_wdata\[14\]: 0.254 ns, to u_core.u_coef.gen_bank[3].u_coef_bank.u_macro/A_DIN[14].

with 104 hold buffers in all, 666 cells new, resized or moved, a whole global routing
without overflow and detailed routing with 0 violations after antenna repair.

Sign-off (``make signoff SIGNOFF_ARGS=--record``) ended ``SIGNOFF PASS akeley_asrc: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, and ``signoff run
signoff/akeley_asrc.toml --release`` on the same build ended ``SIGNOFF PASS akeley_asrc: 30
passed; not applicable: frozen, rebuilt, levels, faults``, ``record`` among them
(``r38_signoff.txt``). Figures of the ``--record`` run (``runs/signoff.csv``):

=================================  ==========================================================
figure                             r38
=================================  ==========================================================
setup, ``func``, slow              +0.186 ns, ``u_regs.read_addr[2]`` to ``u_spi.read_word[8]``
setup, typical and fast            +3.523 ns and +4.071 ns
setup, ``shift``, slow             +3.724 ns
hold, worst (fast, both modes)     +0.081 ns, ``u_regs.ctx_wr_data[31]`` to bank C1's ``A_DIN[63]``
hold, typical and slow             +0.155 ns and +0.266 ns
port skew                          0.666 ns in ``func`` (SPI ``miso``, limit 1.5); MCLK 0.409 ns in ``shift`` (limit 1.2)
IR drop                            VDD 0.36% (4.29 mV), VSS 1.26% (15.2 mV)
DRC, LVS, routing                  0 markers; 21 of 21; 0 of 81,448 signal nets open
coverage, mutants                  99.805% lines, 99.577% branches; 27 of 30, control 18 of 20
cells                              74,572 at synthesis; 60,027 by ``size``'s count; 1.3585e6 um2 after routing
power, typical                     88.96 mW (47.8 mW in the clock network)
=================================  ==========================================================

The split buffer's paths, which had missed in r35 and r37, are not among the 40 worst hold
paths that sign-off reports for ``func`` at any of the three corners.

The project's own checks that ``make signoff`` runs after sign-off were started by it; the
top layer (none of 81,344 routed signal nets above Metal5) and the density deck (no
marker) passed there, and that make was then stopped so that the other groups of ``make
project-checks`` could run side by side. Each passed beside its bad input: the density
deck on the unfilled GDS fails, MCLK skew 0.504 ns and insertion 3.003 ns on the flow's
extraction with 0.795% of hold buffers, starting utilization 53.9% (60.5% final), 9
stages from coefficient address to accumulator and 56 of 56 accumulator bits in one
cycle in every lane, the four-state reset check, all four scan chains shifting
unchanged, the floorplan check and the twelve hand-off views. ``make release-reports``
then wrote ``release_clock.txt`` and ``release_timing.txt`` from the release run:
MCLK skew 0.520 ns at slow (over the 0.5 ns aim, within 0.6) and 0.224 ns at fast;
coefficient bank 3's clock pin leads the flop mean by 0.228 ns and sample bank 3's by
0.202 ns at slow, outside the plan's 0.15 +- 0.05 ns.
