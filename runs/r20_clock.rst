r20 and r21: MCLK balanced on the extracted view
================================================

r19 passed sign-off, but ``make clock-report`` read 0.633 ns of MCLK skew against the
limit of 0.6 (aim 0.5). Its record put the cause in the ECO's reroute. That was not
checked then, and it is wrong: r19's routed database before the ECO
(``5_2_route.odb``), extracted as the ECO extracts it (the kit's rule set, 20 ohm vias,
capacitance times 1.12), reads 0.663 ns with the project's clock report::

    Flops on MCLK: 7199, insertion min 2.391 max 3.142 mean 2.862 ns
      u_core.gen_lane[1].u_lane.u_sample_bank.u_macro/A_CLK  2.303 to 2.576 ns, 0.286 ns ahead of the flop mean
      u_core.u_coef.gen_bank[0].u_coef_bank.u_macro/A_CLK    2.317 to 2.591 ns, 0.271 ns ahead of the flop mean
    Skew 0.663 ns: latest u_core.u_loop.gen_context[4].t_high[26]$_DFF_PN0_/CLK 3.142,
      earliest u_core.gen_lane[1].u_lane.u_sample_bank.u_macro/A_CLK 2.303
    FAIL MCLK skew 0.663 over 0.600

Cause
-----

Arrivals by leaf net on r19's final database and sign-off's slow parasitics: 32 flops
came after 3.05 ns, all behind two loop-filter gate copies
(``gen_context[4].gen_gate[0]`` and ``gen_context[1].gen_gate[3]``, copy 1), whose
flops sat at 3.11 to 3.12 ns, 0.26 ns after the mean of 2.855 ns. Both gates hang on
``clknet_leaf_24_mclk_root``, whose buffer is fed over 255 um of wire and ran 0.10 to
0.12 ns later than the neighbouring leaves (2.508 against 2.385 ns). The next groups end
at 3.02 ns. On the early side, the SRAM taps of lane 1 and coefficient bank 0 led the
flop mean by 0.29 and 0.27 ns where the plan asks 0.15. The tree step judges both on
placement estimates (Clock tree, in the specification), which do not show them.

Fix
---

``flow/eco_clock.tcl``, a step of the ECO after the drivers are made stronger and
before setup and hold repair, on the same extracted view:

* a gate copy whose flops come more than 0.15 ns after the flop mean moves to the
  ungated tree net within 250 um, under the fanout limit of 8, whose estimated arrival
  (the net's arrival plus 0.15 ps a um) puts its flops within 0.10 ns of the mean,
  nearest first;
* an SRAM tap that leads the mean by more than 0.20 ns gets the cell, of ``buf_16`` to
  ``buf_1`` and ``dlygate4sd1_1``, that puts its pin nearest the 0.15 ns lead, each
  timed on the same parasitics.

``scripts/clock_report.tcl`` counts the delay cells as buffers on its walk from the pad.

r20: the ECO again on r19's routed database
-------------------------------------------

A copy of r19's build folder with e4cad98's fill stage (``make final``, 6 threads, so
not the release thread count). The ECO's log, instance names shortened::

    ECO clock: flop mean 2.862 ns, latest gated flop 3.142 ns, 242 leaf gates.
    ECO clock: lane 0 tap mclk_sram_tap_929394 sg13g2_buf_8 to sg13g2_buf_4, lead 0.213 to 0.186 ns
    ECO clock: lane 1 tap mclk_sram_tap_2 sg13g2_buf_16 to sg13g2_dlygate4sd1_1, lead 0.286 to 0.173 ns
    ECO clock: coef bank 0 tap mclk_sram_tap_5 sg13g2_buf_16 to sg13g2_dlygate4sd1_1, lead 0.271 to 0.154 ns
    ECO clock: u_gate_coef.u_cell_leaf23 to clknet_5_15_0_mclk_root, flops up to 3.019 ns, estimated 2.839
    ECO clock: gen_context[0].gen_gate[3] copy 1 to clknet_5_7_0_mclk_root, flops up to 3.015 ns, estimated 2.917
    ECO clock: gen_context[1].gen_gate[3] copy 1 to clknet_3_5_0_mclk_root_regs, flops up to 3.136 ns, estimated 2.921
    ECO clock: gen_context[4].gen_gate[0] to clknet_5_7_0_mclk_root, flops up to 3.142 ns, estimated 2.902
    ECO clock: 4 leaf gates moved, 3 SRAM taps changed.

The chip routed again with 0 violations. ``signoff run --only
slack,electrical,clocks,routing`` on it: 4 of 4 passed, setup +0.172 ns, hold +0.045 ns,
wire 5.492 m.

==========================================  ==========  ==========
figure                                      r19         r20
==========================================  ==========  ==========
MCLK skew, ``make clock-report``            0.633 ns    0.429 ns
MCLK skew, sign-off's slow parasitics       0.654 ns    0.461 ns
MCLK insertion, ``make clock-report``       3.030 ns    2.910 ns
hold buffers                                538         539
setup, sign-off                             +0.146 ns   +0.172 ns
hold, sign-off                              +0.015 ns   +0.045 ns
==========================================  ==========  ==========

On r20 the latest sink is ``gen_context[0].p_low[16]``, one of the groups left under
the 0.15 ns window, and the earliest lane 0's SRAM clock pin.

r21: the release build
----------------------

A clone of dcd39fe with an empty build folder ran ``make route``; its routed database
has the same SHA-1 as r19's (``e80fd4b6``), since the stages up to routing had the same
inputs and thread counts. The clone then moved to 59b937c, where only the fill stage's
inputs had changed, and ``make gds`` ran the ECO at the release thread count of 12. The
ECO made the same choices as in r20 (16 drivers, the same 4 gate copies and 3 SRAM
taps), and the detailed router ended with 0 violations.

``make signoff-run SIGNOFF_ARGS=--record`` and the groups of ``make project-checks``,
side by side::

    SIGNOFF PASS akeley_asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.17239 hold_slack_ns=0.044812 ...

    Skew 0.429 ns: latest u_core.u_loop.gen_context[0].p_low[16]$_DFF_PN0_/CLK 2.910,
      earliest u_core.gen_lane[0].u_lane.u_sample_bank.u_macro/A_CLK 2.325
    Hold buffers: 539, 8809 of 1191262 um2 standard-cell area (0.74%)
    PASS MCLK skew 0.429 within 0.600
    PASS MCLK insertion 2.910 within 3.500
    PASS hold-buffer share 0.739 within 8.000

Each own check passed on the final database, and each failed on its bad input as it
must: top layer, the density deck on the chip GDS (and on the unfilled one), the
finishing step on a covered die, the clock report (zero-skew limits and a removed tree),
utilization, coefficient latency, the four-state reset check, the scan shift through
all four chains, the floorplan check, and the views. The record was committed as
dd219d6, and ``signoff run signoff/akeley_asrc.toml --release`` ran on the same build at
that commit (``r21_signoff.txt``).

Three SRAM clock pins still arrive after, or level with, the flop mean (lane 3 -0.045 ns,
coefficient bank 1 +0.010 ns, coefficient bank 3 -0.039 ns on the flow's extraction).
Each is one ``sg13g2_buf_16`` fed from the seventh level of the register tree
(``clknet_7_31_0``, ``clknet_7_44_0`` and ``clknet_7_83_0_mclk_root_regs``). The balance
step only delays taps that lead too far; moving these three to an earlier tree net was
not tried. Hold at the banks is met.
