Floorplan by the data flow
==========================

Runs ``r12`` to ``r14`` rebuilt the chip from synthesis with the lanes held to their
sample banks, the SRAM read registers at their pins, rows clear of the banks and every
core supply pad strapped to the ring. The RTL is the frozen 751886e throughout.

r12, working tree
-----------------

Synthesis now keeps ``asrc_lane`` and ``asrc_coef`` as modules and writes one flat
netlist in which each cell carries its module path (``flow/synth.tcl``). Without ABC's
buffers, which the floorplan removes, the logic came out as before (921,876 um2 with scan
flops, 51.7% of the frozen core against 51.6%). The 39 extra flops are equal registers
that flat synthesis had merged across the lanes.

The first global placement with fence regions diverged::

    [INFO GPL-0017] Fixed instances area:       207146.419 um^2
    [INFO GPL-0019] Utilization:                  -130.072 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Every region, whatever its size, counted the same 207,146 um2 of fixed area, which is
the eight placement blockages over the gaps between the banks. The gaps are now cut out
of the rows instead (``flow/rows.tcl``), after which each lane's strip read 41.6% and the
interpolator's square 56.5%. The second try stopped in the timing-driven repair on the
scan enable pad's net (``RSZ-2008 ... pad_scan_en/p2c: wire step options empty``), whose
pin lies beside the northwest bank. The scan and test mode nets are left to the repair
after global placement (``flow/global_place_pre.tcl``).

Placed, every lane sat in its strip, but the read registers did not sit at their pins:
the sample banks' were 274 to 364 um away and the coefficient banks' 246 to 361 um, some
behind repair buffers. ``flow/read_registers.tcl`` now takes those buffers out and moves
each register beside its pin before the repair after placement:

=====================  ===================  =================  ===================
bank                   r11 (flat)           r12 placed         r12 registers moved
=====================  ===================  =================  ===================
S0 to S3               up to 1,103 um       274 to 364 um      28 to 39 um
C0 to C3               up to 374 um         246 to 361 um      246 to 261 um
=====================  ===================  =================  ===================

The coefficient banks' first 191 um of pins face a corner channel, which held no rows,
so their registers could not come closer. The channels now keep a band of rows along
that edge.

At global route the repair after the antenna diodes (new in this run) took setup from
-0.156 to -1.677 ns (TNS -142 ns). The resizer counts a diode as a load, so it split 30
nets into ``buf_1`` branches, one of them driving 235 fF at a 1.48 ns slew on the loop
filter's select path. With timing repaired after it, the same step ended at -0.075 ns
setup and +0.111 ns hold on the global-route estimate (r11 at this step: -0.112 and
+0.185). r12 was taken through detailed routing as a trial; it has the old power grid.

r13, aec2662 on a clean clone
-----------------------------

The first whole build from a clean checkout, stopped after placement. The bands worked
beside the upright banks (C0 32 um, C2 40 um) but not beside the turned ones (C1 255 um,
C3 236 um): there the rows cross the band, and its 15 um row segments cannot hold a
16.8 um scan flop. The band beside a turned bank is now 38 um.

The broadcast path from ``u_coef.coefficient`` to the lanes' ``coef_q`` had +5.984 ns of
setup and +0.527 ns of hold in r11 (flow extraction, slow corner, ``scripts/path_slack.tcl``).

r14, clean clone, c1fd730 to the placement and b402e74 from the tree on
------------------------------------------------------------------------

A fresh clone with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``. It
was stopped once after global routing and resumed at the tree step with the commit that
gives the flow sign-off's corner parasitics (``flow/set_rc.tcl``); the synthesis,
floorplan and placement stages kept their results, since their inputs had not changed.

Placement met every floorplan target of ``make check-floorplan``, on the placed and the
final database::

    PASS lane 1: 4185 cells in 1995.8 1281.4 2214.7 2071.4 um, strip 1992.4 1279.2 2214.9 2103.6 um
    PASS C1 read registers at the pins: 64 loads, 0 not a register's D, farthest 44.3 um ...
    PASS broadcast register within 200.0 um of the core centre in x and y (0 of 48 bits beyond)
    PASS no row within 2.0 um of a bank (0)
    PAD STRAP CHECK PASS (16 pads, 0 failed)

With the corner parasitics the step after the tree ended at -0.531 ns of setup on the
placement estimate, and global routing with its repair at -0.510 ns (r11: -0.112), all
on the loop filter. Sign-off's own extraction then read -0.055 ns at one endpoint, and
hold passed in both modes at every corner.

=========================================  ===================  ===================
figure                                     r11                  r14
=========================================  ===================  ===================
read registers from their pins             up to 1,103 um       27.8 to 44.3 um
broadcast path setup (flow extraction)     +5.984 ns            +4.292 ns
broadcast path hold (flow extraction)      +0.527 ns            +0.925 ns
setup, worst of modes and corners          +0.144 ns            -0.055 ns (1 endpoint)
pins over load (slow)                      3                    1 (308.5 fF)
pins over slew                             0                    5 slow, 6 fast
MCLK skew (make clock-report)              0.570 ns             0.414 ns
MCLK insertion (make clock-report)         2.955 ns             2.939 ns
hold buffers                               0.35%                0.63%
=========================================  ===================  ===================

Three causes remain open, each found in the final database:

* The loop filter has no region and spread over the northwest quarter of the core
  (``routed.png``, green), so its select and prediction paths grew. The sign-off miss is
  ``u_loop.position_step[1]`` to ``u_loop.sel_t[19]``, -0.055 ns. A fence round the
  interpolator was tried on a copy at placement and stopped in the timing-driven repair
  of global placement (``RSZ-2008 buffering pin _56624_/Y: wire step options empty``),
  the same fault that the scan enable net met in r12.
* The coefficient banks' BIST pins are tied by cells named after the bank, which
  ``flow/regions.tcl`` took into the interpolator's fence, so a ``sg13g2_tielo`` at the
  centre drove bank 1's ``A_BIST_BM`` over about 1.4 mm (0.571 ns against 0.476 at the
  typical corner).
* Lane 2's ``A_DIN[39]`` is driven by a ``sg13g2_buf_1`` from global placement's repair
  266 um from the pin (0.700 ns against 0.595 at slow), and ``u_coef.bank_out_q[73]``,
  at bank 1's pins, drives the long net to the centre with 308.5 fF against 300.

After r14
---------

Two fixes were committed after r14 and taken back: rows cut 3 um short where they end
beside a bank (``NW.b1`` needs 2.165 um there) and tie cells left out of the fences. With
both, CI's global placement stopped in its timing-driven repair::

    [CRITICAL RSZ-2008] buffering pin u_core.u_coef.bank_pipe\[4\]$_DFF_P_/Q: wire step options empty

The flow is again the one of r14. Getting round ``RSZ-2008`` comes before either fix.
