r22: global placement's repair on fenced cells, and SRAM taps that lead too little
==================================================================================

Run r22 is release 1.0's design (RTL 751886e, flow of 81e4c0d) built from an empty build
folder in a clone, with two flow changes: the repair inside global placement leaves nets
with many fenced loads alone (``flow/global_place_pre.tcl`` and ``flow/regions_off.tcl``
as committed in 9e87982), and the ECO's clock balance brings SRAM taps that lead too
little forward (``flow/eco_clock.tcl`` as committed in 791d810). The other flow changes
of release 1.1 that those commits carry are not in r22. ``make route`` built synthesis
to detailed routing and ``make final`` the ECO, filler cells, final report and the flow's
GDS. Seal ring, fill and the whole sign-off run were not made. The stage keys of the
build match those files.

The repair in global placement
------------------------------

Global placement runs the resizer twice in its timing-driven mode (at overflows of about
0.63 and 0.19). Each time the resizer repairs the design and then rebuffers every net
from scratch along its Steiner tree, and it can put a buffer only on a wire. Loads that
sit on one point are joined without a wire between them, so nothing can split them, and a
join of more loads than the fanout limit of 8 leaves no option at all. The wire above it
then has none either, and OpenROAD stops::

    [CRITICAL RSZ-2008] buffering pin u_core.u_coef.bank_pipe\[4\]$_DFF_P_/Q: wire step options empty

Loads come to share a point through the fences. After every step the placer clamps each
fenced cell into its fence, so a cell whose wires pull it out sits on the fence's edge,
and one pulled past a corner sits exactly on the corner. We reproduced both of the old
failures in a copy of the build. Without the scan nets' ``dont_touch`` (the state of run
r12), the first timing-driven iteration stopped on ``pad_scan_en/p2c``. A placement
without the timing-driven mode, stopped at the same overflow and given the repair's own
call (``rsz::find_resize_slacks``), stopped on ``bank_pipe[4]``, the net that stopped the
trim attempt after r14. The rebuffering's trace for that net showed 17 loads, the
coefficient read muxes pulled towards bank C0, at (1227.66, 1229.33) um, the southwest
corner of the interpolator's fence. Counted on the same placement run to lower overflows:

========  =============================  ====================================
overflow  points holding 9 or more cells  points holding more than 8 loads of
                                          one net (largest)
========  =============================  ====================================
0.634     12                              3 (27 of ``core_scan_en``)
0.5       10                              3 (19)
0.4       8                               1 (19)
0.3       6                               0
========  =============================  ====================================

Every such point is a fence corner. The six that stay are tie cells (207, 207, 207 and
about 145 on the interpolator's corners, 62 and 57 on two lane corners), whose constant
nets the resizer leaves alone. Which signal net crosses 8 at the moment of the repair
depends on the exact placement, so any change of the placer's input can bring the fault
back on another net. Two changes tried on release 1.0's flow, rows trimmed by 3 um
before global placement and a placement density of 0.61, happened to run through.

``flow/global_place_pre.tcl`` now leaves out of that repair every net with more than 8
loads in one fence, and ``flow/regions_off.tcl`` releases them when the fences are
removed, so the repair after global placement buffers them. No net that the repair sees
can then put more than 8 loads on a fence corner. The scan and test mode nets are no
longer named: the scan enable is among the 347 nets, and the test mode net has 15 loads,
none of them fenced. On the placement above the repair's call then ran through (341 nets
kept). In r22's own placement both timing-driven iterations ran, the first adding 6.2% of
area in buffers, and placement ended at +0.08 ns, TNS 0 (+0.13 ns for release 1.0's flow
in the same clone). ``scripts/check_floorplan.tcl`` passed on the placed database, with
every lane in its strip and each bank's farthest read register 28.0 to 43.1 um from its
pins.

SRAM taps that lead too little
------------------------------

The tree step picks each SRAM tap's feed on placement estimates. On r22's routed chip,
extracted as the ECO extracts it, four taps behind the fifth level of the register tree
led the flop mean (2.852 ns) by only 0.086 to 0.106 ns, lane 3 and coefficient bank 1
below the window. The balance had no rule for taps that lead too little. It now first
gives such a tap the cell that brings its pin nearest the 0.15 ns lead, timed on the
extracted view. If the pin still leads by less than 0.10 ns, it weighs
the tap's own input net and every ungated tree net within 600 um (leaf nets aside) in two
ways, with the pin on the net and the tap removed, or with the tap moved there in each
cell in turn. The new wire is added at the rates of r22's extracted tree, 0.08 ps a um to
a pin and 0.13 ps a um to a tap input, the second covering the slower slew at the end of
a long feed. The way nearest 0.15 ns is taken if it lands within 0.05 ns of it. From the
ECO's log::

    ECO clock: lane 3 tap mclk_sram_tap_4 sg13g2_buf_16 to sg13g2_buf_8, lead 0.086 to 0.091 ns
    ECO clock: lane 3 tap mclk_sram_tap_4 sg13g2_dlygate4sd2_1 from clknet_5_17_0_mclk_root_regs
      to clknet_5_2_0_mclk_root (428 um), lead 0.091 ns, estimated 0.191
    ECO clock: coef bank 1 tap mclk_sram_tap_1027282 sg13g2_buf_2 from mclk_sram_net_6
      to clknet_5_8_0_mclk_root_regs (533 um), lead 0.098 ns, estimated 0.150

Lane 3's tap now hangs behind a delay cell on the tree that feeds the clock gates
(``mclk_root``), which runs about 0.3 ns ahead of the register tree. Coefficient bank 1
had two taps in a chain, and its second now takes a tree net directly, so the first was
removed. The chip routed again with 0 violations and no antenna violation. ``make
clock-report`` on the final database and the flow's extraction::

    Flops on MCLK: 7199, insertion min 2.331 max 2.913 mean 2.783 ns
    Skew 0.445 ns: latest u_core.u_loop.gen_context[4].q_low[2]$_DFF_PN0_/CLK 2.913,
      earliest u_core.u_coef.gen_bank[2].u_coef_bank.u_macro/A_CLK 2.312
    Hold buffers: 455, 7459 of 1192406 um2 standard-cell area (0.63%)

=====================  ===========  ===============  ===============
SRAM clock pin         r21          r22 before the   r22 final
                                    balance (ECO's
                                    extraction)
=====================  ===========  ===============  ===============
lane 0                 +0.183       +0.144           +0.139
lane 1                 +0.147       +0.165           +0.160
lane 2                 +0.125       +0.106           +0.102
lane 3                 -0.045       +0.086           +0.187
coefficient bank 0     +0.138       +0.132           +0.127
coefficient bank 1     +0.010       +0.098           +0.133
coefficient bank 2     +0.164       +0.197           +0.197
coefficient bank 3     -0.039       +0.102           +0.099
MCLK skew              0.429        --               0.445
MCLK insertion         2.910        --               2.913
=====================  ===========  ===============  ===============

Leads are in ns ahead of the flop mean at slow. r21's are from the flow's extraction,
except lanes 0 to 2 and banks 0 and 2, which are sign-off's (``r21_release_clock.txt``). r22's
tree differs from r21's, since its placement does.

``signoff run signoff/akeley_asrc.toml --only slack,clocks -D build=build/flow`` on the
final database passed ``clocks`` (28 of 28). Hold is met at every corner, worst +0.037 ns
at the fast corner into lane 0's bank and +0.042 ns into coefficient bank 1. ``slack``
failed on one setup endpoint::

    fail setup/func/slow_1p08V_125C: -0.12818 ns (at least 0), u_core.u_regs.read_addr[3]$_DFFE_PN0P_/Q
      to u_core.u_spi.read_word[13]$_DFFE_PN0P_/D; 1 of 17221 endpoints miss, by 0.1282 ns in all

That is the SPI read path, whose ``sg13g2_nor4_1`` drove 50 fF with 1.34 ns of slew after
the ECO's reroute. The ECO's own view had read it at +0.062 ns after its sizing, before
the reroute. None of the moved taps or gates lies on the path.

What was not checked
--------------------

* Coefficient bank 3 ends 1 ps short of the window (0.099 ns) on the final extraction. It
  read 0.102 ns in the ECO's view, inside it, so the balance left it. Acting from 0.12 ns
  would catch it, but that was not run, since other builds had taken the machine.
* The setup miss above was not repaired, so r22 does not pass sign-off.
* Neither the whole sign-off run nor seal ring, fill, DRC, LVS, the views or the project's
  own checks other than the clock report and the floorplan check were run on r22, and
  ``make test`` was not run.
* A one-cell change in a scratch copy (``u_coef.cell_4305`` from ``sg13g2_nor2_1`` to
  ``sg13g2_nor2_2`` ahead of global placement) ran through both timing-driven iterations
  with the new rule, but release 1.0's flow ran through it as well, so it shows the
  repair running rather than the fault coming back. The proof of the first fix is the
  repair's call on the reproduced placement, before and after, and r22's own placement.
* The row trim could now move back into the floorplan. It was left after global
  placement.
* Only the slow corner's leads were read. The fast corner's are in the sign-off run's
  ``clocks`` check, which passed.
