r39 and r40: the scheduler's slot mend laid out
================================================

The RTL of 4d3ba4d steps a decimated port's next frame slot from the slot that its
previous frame took when the two are granted in consecutive cycles (the bench vector
``rxreset_wait`` fails on 9547f05's RTL with 411 output word errors and four repeated
slots, and passes on 4d3ba4d). The change adds a multiplexer ahead of the scheduler's slot
step. Runs r39 and r40 lay it out.

Function checks (run m08)
-------------------------

``signoff run signoff/akeley_asrc.toml --only lock,design,bench,coverage,mutants -j 4``
on 8f11f1c (the RTL of 4d3ba4d with ``rxreset_wait`` in the ``bwswitch`` run) passed all
five checks: bench 21 of 21 items (the runs took 43 s in all), 99.806% of lines (1,543 of
1,546) and 99.579% of branches (709 of 712), mutants 26 of 30 caught with 2 proved
equivalent (bar 85%) and 18 of 20 in control logic (bar 70%). The survivors are 0, 7, 9
and 13 (a flop's reset removed, as in ``m03_mutants.rst``) and control mutants 100
(``m04_mutants.rst``) and 103 (``m07_mutants.rst``). ``make bench-random`` passed 192 of
192 runs and the model tests 65 of 65.

r39: 4d3ba4d from an empty folder
---------------------------------

A clean clone of 4d3ba4d with an empty build folder ran ``make gds`` from 15:03 UTC.
Synthesis gave 3,150,068 um2 of cells (r35: 3,148,694). The flow's figures, slow corner:

======================================  ==============================================  ==========
stage                                   r39                                             r35, r38
======================================  ==============================================  ==========
placement, after repair                 -0.048 ns, 15 endpoints                         +0.152 ns
tree, after repair                      -0.757 ns, ``gen_context[1].p_high[25]``        -0.505 ns
global route, after its repair          -1.057 ns (TNS -48.0 ns)                        -0.120 ns
global route overflow                   none (25.05% of the resources)                  none
detailed route                          0 violations                                    0
ECO, extracted, before its repair       -0.614 ns                                       +0.315 ns
ECO's view after its repair             -0.478 ns, 47 endpoints                         --
final report                            -0.26 ns (TNS -0.81 ns)                         +0.38 ns
======================================  ==============================================  ==========

Every failing endpoint is a context's wide field (``p_high``, ``t_high``, ``d_high``) fed
by the back unit's result bus. On the tree's database the worst path runs from the
multiplier's ``scaled[4]`` through the carry-save logic (0.7 ns), the back adder (4.9 ns,
about 40 ``nand2`` gates and four placement buffers) and the result bus's multiplexer,
whose last gate (``sg13g2_o21ai_1``, which comes in one size) drives 61 fF with a 0.94 ns
slew into the buffer that feeds the five contexts' bit 25 (0.78 and 0.48 ns)::

    1    0.084    0.421    0.357    8.593 v u_core.u_loop.u_back_adder.cell_896/Y (sg13g2_nand2_2)
    1    0.061    0.936    0.784   11.268 ^ _50538_/Y (sg13g2_o21ai_1)
    5    0.024    0.101    0.478   11.746 ^ place17611/X (sg13g2_buf_4)
                                   -0.757   slack (VIOLATED)

Global placement strings the adder's 592 cells out over 144 by 665 um between the
multiplier (x 1,649, y 1,640 um, medians) and the contexts (x 942, y 1,066 um); in r35
they covered 461 by 276 um (the middle 80% of them on each axis). Mapped alone with ABC's area script (``map -B 0.9`` and area
recovery, no delay target, since ORFS's scripts do not use ``-D``), a 60-bit adder with
the Kogge-Stone carry map has 39 gates on its worst path and 3.14 ns at the slow corner
with no wire; the speed script gives 2.80 ns, and a depth-first map 22 gates in 3.46 ns.
So the adder's wire, not its depth, makes most of the difference to r35.

r40: the adder gathered after global placement
----------------------------------------------

736eaf2 moved the adder's cells towards their median after global placement, so that the
middle 80% filled a 101 um square, and let the detailed placer legalize them. A copy of
r39's folder through the floorplan placed it: the repair after placement read -0.878 ns on
949 endpoints, against r39's -0.116 ns on 218 at the same step, and the run was stopped
there at 16:17. The carry-save logic and operand multiplexers that feed the adder were not
gathered with it, and that the move lengthened their 120 wires into the adder is likely
but was not traced. 047c487 reverts 736eaf2.

r39 after the ECO
-----------------

The ECO's clock balance moved 18 leaf gates (25 late gate copies had no tree net in reach,
``FLW-0941``), changed 4 SRAM taps and moved 2 test clock muxes, and its
buffer moves took 26 buffers to their single-size drivers. Its sizing then left -0.478
ns on 47 endpoints in its view. The whole global routing had no overflow, and detailed
routing ended with 0 violations after one round of antenna repair (43 diodes).

Sign-off of r39
---------------

The clone moved to 047c487, whose flow inputs have the same content as 4d3ba4d's (no stage
was built again), and ran ``make signoff-run`` (``signoff run signoff/akeley_asrc.toml``,
without ``--record``) and the project checks on r39's build. Sign-off ended ``SIGNOFF FAIL
akeley_asrc (not signed off): 28 passed; failed: slack, record`` (``r39_signoff.txt``)::

    setup/func/slow_1p08V_125C fail -0.63141 ns (at least 0), u_core.u_loop.u_multiplier.scaled[2]$_DFF_PN0_/Q to u_core.u_loop.gen_context[1].p_high[24]$_DFF_PN0_/D; 23 of 19533 endpoints miss, by 5.644 ns in all
    hold/shift/fast_1p32V_m40C fail -0.030125 ns (at least 0), u_core.u_spi.read_toggle$_DFFE_PN0P_/Q to u_core.u_spi.u_read_sync.meta$_DFF_PN0_/D; 2 of 29016 endpoints miss, by 0.05904 ns in all

``record`` compares with release 1.2's figures in ``signoff.csv`` and fails on the setup
slack, the wire length and the excepted endpoints. DRC, LVS (21 of 21), routing, IR
(0.37% VDD, 1.54% VSS), electrical, clocks, gatesim, equiv and the function checks
passed; power 89.5 mW at the typical corner. Of the project checks, the MCLK clock report
failed on its skew, and top layer, density, utilization (53.9% at the floorplan, 60.7%
final), coefficient latency, the four-state reset check, the scan shift and the floorplan
check passed, each beside its bad input. ``make clock-report`` on the final database::

    Flops on MCLK: 8355, insertion min 2.345 max 3.135 mean 2.831 ns
      u_core.gen_lane[0].u_lane.u_sample_bank.u_macro/A_CLK        2.424 to 2.709 ns, 0.122 ns ahead of the flop mean (plan 0.15), 16 buffers
      u_core.gen_lane[1].u_lane.u_sample_bank.u_macro/A_CLK        2.395 to 2.676 ns, 0.154 ns ahead of the flop mean (plan 0.15), 16 buffers
      u_core.gen_lane[2].u_lane.u_sample_bank.u_macro/A_CLK        2.421 to 2.705 ns, 0.125 ns ahead of the flop mean (plan 0.15), 16 buffers
      u_core.gen_lane[3].u_lane.u_sample_bank.u_macro/A_CLK        2.403 to 2.686 ns, 0.145 ns ahead of the flop mean (plan 0.15), 13 buffers
      u_core.u_coef.gen_bank[0].u_coef_bank.u_macro/A_CLK          2.478 to 2.769 ns, 0.062 ns ahead of the flop mean (plan 0.15), 16 buffers
      u_core.u_coef.gen_bank[1].u_coef_bank.u_macro/A_CLK          2.411 to 2.694 ns, 0.136 ns ahead of the flop mean (plan 0.15), 14 buffers
      u_core.u_coef.gen_bank[2].u_coef_bank.u_macro/A_CLK          2.374 to 2.654 ns, 0.177 ns ahead of the flop mean (plan 0.15), 16 buffers
      u_core.u_coef.gen_bank[3].u_coef_bank.u_macro/A_CLK          2.413 to 2.697 ns, 0.134 ns ahead of the flop mean (plan 0.15), 16 buffers
    Skew 0.644 ns: latest u_core.u_loop.gen_context[3].t_low[18]$_DFF_PN0_/CLK 3.135, earliest u_core.gen_lane[1].u_lane.wdata_q[21]$_DFF_P_/CLK 2.345, common path to mclk_trunk_6/X (0.146)
    Hold buffers: 662, 10810 of 1358046 um2 standard-cell area (0.80%)
    FAIL MCLK skew 0.644 over 0.600

r39 is not a release, so ``signoff.csv``, ``release_clock.txt`` and ``release_timing.txt``
stay those of release 1.2 (r38).

What was not run
----------------

r39 has no ``--record`` or ``--release`` run, since ``slack`` fails. The ECO was not run a
second time on r39's routed database. The speed-script mapping of the back adder alone
was tried only as far as synthesis, where mapping it in the canonicalize hook (with the
cells read there from Liberty) stopped the synthesis step with ``reference nand2 cell
not found``; that was not pursued.
