r33: the mended RTL through global routing, stopped
===================================================

The RTL of 9547f05 mends three faults of release 1.1: coefficient access with RUN 0
while half-band passes run, a receiver reset set in the middle of a frame, and a result
written into the output buffer half that the transmitter replays. The new logic is in the
scheduler (access start in any cycle without a kernel tap, the zero frames of a receiver
reset, the ``computing`` flag), the registers (refusal while a frame taken with RUN 1 is
computed) and the output buffer (results written only beside a played half, with the
transmitter's half and playing flag synchronized back to MCLK).

Two earlier builds of the same work were stopped in placement and mended first:

* At 88af6a6 the placement repair ended at -0.906 ns on
  ``u_outbuf.u_played_half_sync.meta``. Neither SDC bounded house_bclk to mclk, since no
  path had crossed that way before, so the flow timed the transmitter's half into MCLK's
  synchronizer as one synchronous path 0.03 ns long. 0b20bee gives that pair the
  one-period max delay and no hold check of every other crossing into MCLK.
* At a0c31e4 the placement repair ended at -0.502 ns with seven ``u_sched.zero_count``
  endpoints violated, through two 16-bit subtractions (the closed count, then the owed
  count) into the write slot's grant and back. 9547f05 registers the closed count.

r33 is a clean clone of 9547f05 with an empty build folder running ``make gds`` from
02:31 UTC. It was stopped at 04:22 in the timing repair after global routing, which had
not moved the worst slack in 2,000 iterations:

======================================  ==============  ==================  =========
stage (slow corner, flow's estimates)   r33 setup       r33 endpoints       r30 setup
======================================  ==============  ==================  =========
placement, after repair                 -0.84 ns        tns -57.3 ns        --
tree, before repair                     -1.651 ns       hold -0.756 ns      --
tree, after repair                      -1.249 ns       292 (tns -137.8)    -0.193 ns
global route, after its repair          -1.691 ns       651                 -0.342 ns
======================================  ==============  ==================  =========

Global routing had no overflow (25.0% of the resources, 7.97e6 um). Hold was repaired at
the tree (+0.034 ns slow, +0.030 ns fast). Every stage read about 1.1 ns worse than r30,
which had release 1.1's RTL in the same core and flow.

The worst paths are the loop filter's, from the time-shared multiplier into the context
registers. On the tree's database with the platform's figures::

    Startpoint: u_core.u_loop.u_multiplier.scaled[1]$_DFF_PN0_ (clock 3.089 ns)
    Endpoint:   u_core.u_loop.gen_context[4].p_high[24]$_DFF_PN0_ (clock 2.620 ns)
    data arrival 11.623, required 10.747, slack -0.876 ns

The data path takes 8.1 ns, and it runs three times between two clusters of the loop
filter's logic about 480 um apart, at x = 1,220 to 1,370 um and y = 1,100 to 1,690 um,
past the interpolator's fence at the core's centre (one hop alone: ``_51517_`` at y 1,206
to ``place18424`` at y 1,595, 0.85 ns). The launching flops' clock comes through the
multiplier's gate one level below a leaf of the tree, and the capturing flops' gate copy
hangs on a level-5 net, so 0.47 ns of skew adds to the path. The loop filter's logic lay
spread over the whole core (``cts_r33.png``: its flops green, its gates among the grey),
as in r32, where the same paths met timing.

On the same database, the 400 worst endpoints are all in the five contexts' wide fields
(``p_high``, ``t_high``, ``d_high``): 62.6 ns of negative slack in all with the platform's
figures. Every context's gate copies clock their flops at 2.76 to 2.84 ns, except gate 2 of
context 4 (2.651 ns), while the multiplier's registers launch at 3.089 ns, behind their
own gate one level below leaf 52 of the tree. Hanging that gate on leaf 52's input net
(``clknet_5_19_0_mclk_root``), as a trial on a copy of the database, moved the worst slack
from -0.876 to -0.767 ns and the total from -62.6 to -46.3 ns, with hold at +0.009 ns, so
the skew is worth about 0.1 ns of the miss and the rest is the data path. In r32 the latest
MCLK flop was in context 4 (3.115 ns on the release parasitics), which favoured these paths.

The bus that takes the back unit's result into the context registers (``p_bus`` and its
like, in ``asrc_loop.sv``) feeds all five contexts' wide fields, so its loads lie wherever
the contexts' flops are placed.

r34: the loop filter fenced
---------------------------

r34 is r33's RTL and flow with two changes in a clone (not committed): synthesis keeps
``asrc_loop`` as a module, so that its cells carry its path, and global placement fences
it, exclusively, between lane 3's strip and the interpolator, from above coefficient bank
0's register band to below lane 2's strip::

    [INFO FLW-0911] Region loop: 22215 cells in 765.6 598.0 1211.5 2024.1 um.

The repair after placement then started from 2,318 violated endpoints and stood at -4.764
ns after 1,840 iterations (r33 at the same point: 602 endpoints, -0.911 ns), and the
build was stopped at 04:48 UTC. The worst path (``gen_context[1].p_high[20]``) ran
through buffer trees of a high-fanout select net along the region's 1,426 um height
(``fanout21868`` at y 1,195 to ``fanout21864`` at y 1,688) and through a repair buffer
outside the fence (``place13685`` at x 1,565). A fence that narrow and tall makes the loop
filter's broadcast and select nets longer, not shorter.

What is left to try, none of it run: a compact region for the loop filter (about 660,000
um2 at 55%, which does not fit west of the interpolator as the floorplan stands), a
register stage on the context buses, which changes the loop filter's schedule, and a
useful-skew move in the ECO's clock balance for a capturing gate copy that hangs early
(the balance now moves only late gate copies).
