=============
Design review
=============

Before design work started, the plan was checked case by case against the requirements:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and the Akeley-ASRC specification carries its fix. Bench
runs are named as in the testbench, model tests live in ``tests/model`` and flow runs
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SPI shifter's reset was released by a synchronizer on ``spi_sck``. SCK is idle
       when ``reset_n`` rises, so the first two bits of the first command are shifted
       while the shifter is still in reset, and the first access after power-up is lost.
     - serious
     - The shifter is reset by ``spi_cs_n`` high or ``reset_n`` low, applied and removed
       directly, with the removal timed as recovery against ``spi_sck``. ``spi_cs_n`` is
       high while ``reset_n`` rises, and the SPI-to-MCLK toggle is reset by ``reset_n``
       alone.
     - bench registers, resets, sweep_receiver and sweep_output (a command right after each reset)
   * - R2
     - A receiver reset alone while its toggle is 1 makes the MCLK side see a change and
       write a cleared or half-cleared frame into all four sample banks.
     - serious
     - The receiver's reset bit also holds the MCLK end of the handshake, so both ends
       restart from 0.
     - bench resets (mid-traffic, at odd and even frame counts), sweep_receiver
   * - R3
     - With an input cable pulled while tracking, no updates arrive, the unlock rule
       never fires and the kernel replays the 256-sample ring with ``lock`` high. A
       10 ms house dropout leaves every position about 480 samples off.
     - serious
     - A context whose latest update is older than 2P counts an unlock update, one error
       above P/4 restarts it, outputs are zero while a port acquires or its receiver is
       in reset, and the house context follows the same rules.
     - bench clocks, model tests
   * - R4
     - After an engine reset or an output-port reset alone, each side picks the buffer
       half on its own, both can end on one half, and slots mix frames.
     - serious
     - The engine alone picks the half and passes its index by a toggle with held data.
       The transmitter replays unless a new index has arrived, and an engine reset keeps
       the half.
     - bench resets
   * - R5
     - At 192 kHz in and 48 kHz out, P spans four samples, so the ratio reads 1.0
       instead of 4.0 and the position saws by up to 3 samples.
     - serious
     - n counts input samples, the house time is T_h + j P_h / R_h, the position is
       n_p + (tau - T_p) Q_p with Q = R / P, and the ratio is P_h Q_p / R_h.
     - model tests, bench ratemix
   * - R6
     - Tap 127 at phase 31 with f > 0 mirrors to a negative index, which wraps to entry
       2047, the prototype's peak, so the oldest sample is added at full weight in one
       output of 32.
     - serious
     - Mirrored points read entry 4094 - n with fraction 1 - f, or 4095 - n when f = 0,
       and the point beyond the table gives (1 - f) h[0]. The model uses the same rules.
     - model tests, bench r6
   * - R7
     - At 192 kHz the outputs are enabled only after 64 updates (153,600 cycles), beyond
       the 50,000-cycle limit, and muted frames would still match a muted model.
     - serious
     - The lock state is part of the context written over SPI, and the workload figure
       counts only frames with all 16 channels enabled and matching.
     - bench workload
   * - R8
     - The turned east and west banks have their Metal4 supply pins horizontal, parallel
       to the planned horizontal Metal5 straps, so four SRAMs are left unpowered.
     - serious
     - Macro grids by orientation, Metal5 across the north and south banks and TopMetal1
       with via stacks across the east and west banks, and a strap pair inside the
       38.8 um ``VDD!`` band of every bank.
     - floorplan check script, unconnected-supply check and IR per rail in the flow
       runs (runs/)
   * - R9
     - The pipeline table left out the SRAM's own cycle. The chain is 9 stages, not 8,
       and with the planned offset each coefficient met the sample of the next tap.
     - serious
     - Table redrawn with both paths, 9 stages against 11, and the sample address
       issued three cycles after the coefficient address.
     - bench workload and r6 (bit for bit)
   * - R10
     - The skew budget left out OCV. Flop spread 0.2 ns, SRAM lead 0.3 ns and 0.17 ns of
       OCV on the unshared tree give 0.67 ns against 0.6 ns.
     - serious
     - SRAM lead cut to 0.15 ns with OCV in the budget. Hold repair at the SRAM inputs
       is then about 3% of cell area.
     - clock report script
   * - R11
     - At 2 Hz with 24 fraction bits in D, k3 e stays below one LSB until e passes about
       3,300 cycles, so D freezes and the loop is second order.
     - serious
     - P and D carry 48 fraction bits, and the gains are a 16-bit mantissa with a
       shift.
     - model tests (frequency ramp at 2 Hz), bench bwswitch
   * - R12
     - The update used e = t - T with T the latest filtered time, so e is about one
       period and D never settles.
     - minor
     - e = t - (T + P).
     - model tests
   * - R13
     - Sum and carry rows 48 bits wide with the sign-extension constant let a zero
       product add -2^48 to the 56-bit accumulator.
     - minor
     - Rows formed 56 bits wide, with the constant through bit 55.
     - bench workload and r6 (bit for bit)
   * - R14
     - At 8 lanes a kernel that starts on an odd sample needs 65 word reads in a
       64-cycle port.
     - minor
     - One bubble per port at 8 lanes.
     - applies only at 8 lanes, so no run while ``LANES`` is 4
   * - R15
     - The pinwheel at 1,855 um left 35 um corner gaps, and sample banks in the corners
       lost 191 um of lane strip.
     - minor
     - Coefficient banks in the corners, gaps derived from the real core, lane strips
       200 um deep.
     - floorplan check script, global route overflow in the flow runs (runs/)
   * - R16
     - ``out_sdata`` and ``spi_miso`` pads at 10 pF exceed their Liberty limits (2.1 pF,
       1.2 ns).
     - minor
     - The outside pins are checked against the range of their timing tables instead.
     - ``signoff`` electrical checks
   * - R17
     - The SRAM read budget left out the 0.18 ns scan mux.
     - minor
     - Restated as 1.2 ns before clock effects. The output register still sits at the
       pins with no logic between.
     - ``signoff`` setup at the slow corner

A second reading of the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The switch to 2 Hz came 256 updates after the outputs were enabled. A 44.1 kHz
       port starts from an interval rounded to whole cycles and had not settled by then,
       so it lost lock again and again.
     - serious
     - ``SWITCH_COUNT`` defaults to 4,096 and stays writable.
     - model tests
   * - C2
     - Nothing tied the loop's sample count to the sample write address. After a
       receiver reset the kernel read stale samples while ``lock`` stayed high.
     - serious
     - Samples are written at the port's word clock count, and n is loaded from the same
       count at every start.
     - model tests, bench resets
   * - C3
     - A single prototype cut off at 0.43 of the input rate aliases when a port runs
       faster than the house (192 kHz in, 48 kHz out).
     - serious
     - Closed in release 1.1. A port faster than the house is decimated by half-band
       stages ahead of the 128-tap filter (specification, Decimation), reviewed as D1 to
       D7 below.
     - model tests ``AliasTest`` (twelve decimated pairs, 92.04 dB worst); bench
       ``ratemix`` (vectors ``decimate_house96`` and ``decimate_house48``, tones at F = 2
       and 4 in both families)
   * - C4
     - Scan capture between clock domains was timed in neither mode.
     - serious
     - The shift mode leaves ``scan_en`` free, so capture paths between all domains,
       which run on ``mclk`` in test mode, are timed, and the flow repairs their hold.
     - flow run r06 (shift setup +1.71 ns at placement); after the tree, ``slack`` met
       shift-mode hold at every corner in run r11 (+0.139, +0.071 and +0.030 ns at slow,
       typical and fast), in run r14 (+0.203, +0.125 and +0.066 ns) and in run r19
       (+0.089, +0.040 and +0.015 ns), all at a lane's sample bank ``A_DIN``, and in the
       release run of r21 (+0.117, +0.066 and +0.045 ns) at coefficient bank 0's and
       bank 1's ``A_DIN``
   * - C5
     - Loss of the house word clock was never detected, because the stale check ran
       only at house events.
     - serious
     - Every 2,048 MCLK cycles a tick from the timebase runs the stale check on all five
       contexts.
     - model tests, bench clocks

Reading the routed runs r06 to r11 found six more cases, each against the chip as built
rather than the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The lanes ignored their strips. Flat synthesis left only the lane flops named, and
       in r11 lane 1's read register sat 1,103 um from its sample bank's ``A_DOUT`` pins,
       while lane 3's ``A_DOUT[33]`` drove 68.4 fF against 64.
     - serious
     - Synthesis keeps ``asrc_lane`` and ``asrc_coef`` as modules and writes every cell
       with its module path. Global placement fences each lane into the 200 um strip
       along its sample bank and the interpolator into the core centre, and the read
       registers are moved to their pins before the repair after placement.
     - ``make check-floorplan`` (lane strips, read registers within 100 um of their pins,
       broadcast register at the centre), runs r12 and r13
   * - L2
     - Rows ran into the turned banks' NWell. The decks found ``NW.b1`` 366 times (r09)
       beside the pin edges of the east and west banks, and 416 times in r14 with rows
       cut 2 um short, which left 1.635 um: a bank's NWell lies 0.225 um inside its
       outline and a cell's reaches 0.14 um past its edge.
     - serious
     - A row that ends beside a bank needs 2.165 um (Floorplan, Macros, in the
       specification). Such rows are trimmed to end 3 um short right after global
       placement (``flow/regions_off.tcl``); a 3 um cut in the floorplan had made global
       placement stop on ``RSZ-2008``.
     - ``drc``; ``make check-floorplan`` (no row end within 3 um of a bank, no row within
       2 um of one)
   * - L3
     - Only the east and west VSS pads reached the core ring by a strap. The north and
       south pads and every VDD pad fed the core through the pad cells' rails, so the IR
       figure rested on four of sixteen pads.
     - serious
     - Every core supply pad gets a strap of its own to its net's side of the ring.
     - ``make check-floorplan`` (each of the 16 pads with its strap); ``ir`` per rail
   * - L4
     - The layout picture matched no lane, since the database escapes the brackets in the
       names, so the data flow could not be read from it.
     - minor
     - ``scripts/layout_picture.py`` compares unescaped names and draws each lane, the
       interpolator, loop filter, scheduler and output buffer in a colour of its own, with
       a legend.
     - ``runs/placed.png``, ``runs/routed.png``
   * - L5
     - ``make clock-report`` passed with zeros on a database without a tree.
     - minor
     - The report always propagates the clocks and fails when a sink has no buffer after
       the MCLK pad.
     - ``make clock-report-notree-fails`` (tree removed)
   * - L6
     - Mutant 100 (``tick_hit`` held at 1) survived, because no run wrote a context while
       the latest event's context had T ahead of its event.
     - minor
     - ``tests/cases/context_ahead.vec`` does that, in the ``r6`` run. Mutants 0, 7, 9 and
       13 need an input that the specification forbids or leaves undefined, which
       ``runs/m03_mutants.rst`` states for each.
     - mutants check, run m03
   * - L7
     - Pins over their load limit at sign-off (r11: a repair buffer at 304.6 fF against
       300). Sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at the
       fast one, while the flow repaired on the platform's nominal figures
       (304.6 / 1.12 = 272 fF). A repair after the antenna diodes, tried first, split 30
       nets into weak ``buf_1`` branches, since the resizer counts a diode as a load, and
       cost 1.5 ns of setup (r12).
     - serious
     - From the tree on, the flow times with sign-off's corner parasitics and via
       resistances (``flow/set_rc.tcl``). Only timing is repaired after the diodes.
     - ``electrical``, ``slack``
   * - L8
     - The flow's final report read the loop filter's worst path at +0.372 ns where
       sign-off read -0.055 ns (r14). The flow extracts with the platform's rule set, and
       sign-off with the kit's, 20 ohm a cut on Via1 to Via4 and its corner spread, so
       the last misses (one setup endpoint, pins over slew and load) were not seen.
     - serious
     - ``flow/eco.tcl`` extracts the routed chip as sign-off does, repairs by sizing
       only (drivers picked on 25% more capacitance, setup by sizing and pin swaps,
       hold), and routes the chip again (``runs/r15_eco.rst``).
     - ``slack``, ``electrical``; the ECO's own report in the fill step's log
   * - L9
     - MCLK skew 0.633 ns against 0.6 in r19 (0.663 ns on its routing before the ECO).
       Two loop-filter gate copies hung on a tree leaf that ran 0.12 ns late, so their
       flops came 0.26 ns after the mean, and the SRAM taps of lane 1 and coefficient
       bank 0 led the mean by 0.29 and 0.27 ns, where the plan asks 0.15. The tree step
       sees only placement estimates.
     - serious
     - The ECO balances the tree on the extracted routed chip (``flow/eco_clock.tcl``):
       late gate copies move to an ungated tree net that brings their flops near the
       mean, and leading SRAM taps get the cell nearest the 0.15 ns lead
       (``runs/r20_clock.rst``).
     - ``make clock-report`` on the final database, runs r20 and r21

Release 1.1 plan
----------------

The decimation plan for release 1.1 was read against the requirements, the release 1.0
specification and the budgets, with alias figures computed from the specified prototype
and from half-band designs made for the purpose.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Four 192 kHz ports into a 48 kHz house. With each decimated result taking its
       port's single write slot, the second first-stage result of a frame is dropped and
       the second stage reads its history one lap old in every frame. At 192 into
       96 kHz a frame that lands during a pass is dropped for about 37 frames in a row.
     - serious
     - Lanes write their results straight into their own banks in cycles without a
       sample read. The waiting frames are written before the passes, and an input
       counts once written. All first-stage passes run, then all second-stage passes,
       then the kernels, with the result latency before the first read.
     - bench ``workload_dec`` (vectors ``workload_dec96`` and ``workload_dec44``: every
       arrival phase, no dropped frame, no overrun, bit for bit, busy cycles against the
       budget)
   * - D2
     - A ring of 131 slots addressed by the 16-bit word-clock count: ``(count / 4) mod
       131`` jumps from slot 8 to 0 when the count wraps, so after 0.34 s every tap is 9
       samples off.
     - serious
     - Each region has a write slot stepped modulo its size, and reads are relative to
       the newest sample. The index is the count itself, so nothing needs reseeding.
     - model ``WrapTest`` (two wraps, and slot-by-count addressing fails); bench
       ``r6`` run (vector ``decimated_wrap``, one wrap of every port in its compared
       frames)
   * - D3
     - 96 kHz into 44.1 kHz with the last stage stopping at 0.57 of its output rate: a
       26.88 kHz tone is 55.8 dB down in the stage and folds to 0.44 of the 48 kHz ring,
       where the prototype gives -20 dB, so -75.8 dB against 90.
     - serious
     - The last stage's stopband is designed for every pair across both families. S2
       has 87 taps and S1 23, and the region sizes are derived from them.
     - model ``AliasTest`` (92.04 dB worst; a plain S2 from 0.57 gives 79.8 dB and fails)
   * - D4
     - The plan's example stages (65 and 15 taps) missed its own 90 dB rule (76.6 dB, and
       62.1 dB at 192 into 48 kHz), and its budget rows and the 48 kHz limit at +1,000
       ppm were off.
     - minor
     - Stages replaced, and the schedule derived with setup, holds and waits: 966 cycles
       of 1,159 at 96 kHz and 1,156 of 2,358 at 48 kHz.
     - specification, Decimation, Schedule; bench decimated workloads (``FIGURE busy``)
   * - D5
     - The half-band delay can't be taken out of the position: 0.5 ms at F = 4 is about
       25 ring samples against the kernel's 2-sample lead.
     - minor
     - The latency of every case is stated (0.92 to 2.07 ms) and listed in the
       integration notes.
     - model ``LatencyTest``
   * - D6
     - A passband check at 0.40 of the house rate fails for 176.4 kHz into 96 kHz, where
       38.4 kHz is 0.435 of the 88.2 kHz ring (-12.1 dB).
     - minor
     - The passband is measured below 0.40 of the lower of the house and ring rates.
     - model ``AliasTest`` (0.0017 dB worst)
   * - D7
     - A receiver reset in release 1.0 clears no region, and the only clear wipes all four
       ports. An F change in mid-pass would run on a half-changed layout.
     - minor
     - A per-port clear, started at the house event at which the new F takes effect, and
       a context restart. Outputs stay zero until the ring is refilled.
     - model ``RateClassChangeTest``; bench ``r6`` run (vector ``reclass``) and
       ``ratemix`` run (vector ``reclass_shrink``, a ring that shrinks under its write
       slot and a port back to F = 1)

Releases as built
-----------------

Reading release 1.0's reports and open list found four more cases, and the layout of
release 1.3's RTL a fifth.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - From Verilator's random start values the bench failed on seeds 2, 3, 4 and 7. The
       bench held ``reset_n`` low from time zero with ``spi_cs_n`` high, so the SPI
       shifter's flops saw no edge of their asynchronous reset and kept their random
       values until the first CS rise, and the first command read ``ID`` as 0.
     - minor
     - The bench holds the chip in test mode for its first picosecond with ``reset_n``
       high, so every domain reset and the SPI shifter's reset fall with an edge, and
       MCLK's first edge comes one period later, since an edge at the reset let a bank
       take a write from the random start of its enable flops. No design fault was
       found.
     - ``make bench-random`` in ``make test`` (every bench run from random starts, seeds
       1 to 16; the old power-up failed 9 of 24 runs on seeds 1 and 2)
   * - N2
     - Three SRAM clock pins did not lead the flop mean by 0.15 ns (r21, slow: lane 3
       -0.047, coefficient bank 1 +0.013, coefficient bank 3 -0.042 ns), because the
       ECO's balance only delayed taps that led too far.
     - minor
     - The ECO's balance also brings a tap that leads by less than 0.10 ns forward, with
       another cell, an earlier tree net or the tap removed, estimated on the same
       extracted view.
     - ``make clock-report`` on run r22 (release 1.0's netlist): every SRAM lead 0.099
       to 0.197 ns at slow, coefficient bank 3 1 ps short of the window; on run r28
       (release 1.1's first build): every SRAM lead 0.133 to 0.191 ns at slow, within
       the window; on run r32 (release 1.1), 0.108 to 0.194 ns at slow on the release
       run's parasitics; on run r38 (release 1.2), 0.124 to 0.228 ns, coefficient bank 3
       (0.228) and sample bank 3 (0.202) outside the window; on run r41 (release 1.3),
       0.064 to 0.184 ns on the flow's extraction, coefficient bank 0 (0.064) outside the
       window, where the ECO's balance had estimated 0.116 ns; on run r43 (release 1.4),
       0.134 to 0.187 ns on the flow's extraction and 0.127 to 0.183 ns at slow on the
       release run's parasitics, every lead within the window
   * - N3
     - Release 1.0 was built in two make invocations at two commits whose inputs up to
       routing were identical, not in one ``make signoff``.
     - minor
     - Release 1.1 is one ``make signoff`` from a clean checkout with an empty build
       folder, then ``signoff run --release`` on that build.
     - met for release 1.1's chip: run r28 was built in one folder by two invocations
       (synthesis to routing at f1ed71e, the ECO onwards at ddc3d77) and passed
       ``--record`` and ``--release``; run r29, one ``make signoff`` from an empty folder
       in a clean clone of f5718a5 (the flow of ddc3d77), gave databases with r28's
       hashes and the same GDS layout, and its sign-off passed 30 checks. That
       ``make signoff`` still ended non-zero on ``make utilization`` (54.9%), and run
       r30, with the 52% core, failed sign-off on two checks, which the ECO of 9c1ea6b
       closes. Met in full by run r32: one ``make signoff SIGNOFF_ARGS=--record`` from
       an empty folder in a clean clone of 9c1ea6b (``SIGNOFF PASS``, every own check
       passing, 53.3% at the floorplan), then ``signoff run --release`` on that build
       (``SIGNOFF PASS``). Not met for release 1.2 (run r38): synthesis to routing
       were built at 6fe79aa from an empty folder and the ECO onwards again at 657e9ef
       in the same folder; run r36, from an empty folder at 98d10b5, matched r35's
       placement and tree bit for bit and was stopped in detailed routing. Release 1.4
       (run r43) was built from an empty folder with 3d5e539's stage inputs by the stage
       targets in turn (its floorplan made first with release 1.3's ring, then again),
       and one ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of 9f98de5 on
       that build passed with every own check, which the integration notes' Sign-off
       status accepts; it was not built by one ``make signoff`` from an empty folder.
   * - N4
     - Global placement's timing-driven repair stopped on ``RSZ-2008`` whenever its input
       changed, so the flow kept release 1.0's floorplan around it. The release 1.1
       netlist stops it again (``u_coef.bank_pipe[4]``).
     - serious
     - The placer clamps every fenced cell that its wires pull out of the fence onto the
       fence's edge, so loads pulled past a corner share one point, and the resizer's
       rebuffering, which puts buffers only on wires, finds no solution when more loads
       of one net share a point than the fanout limit of 8. Every net with more than 8
       loads in one fence is left out of the repair inside global placement and
       buffered by the repair after it.
     - runs r22 (release 1.0's netlist) and r23 (release 1.1's netlist, 361 nets left
       out), both placed without ``RSZ-2008``
   * - N5
     - The loop filter's paths from the multiplier through the back adder into the five
       contexts' wide fields depended on where global placement put the adder. r35 placed
       them at +0.152 ns; r39, whose netlist differs only in the scheduler, at -0.048 ns,
       and it missed setup at sign-off by 0.631 ns. ABC mapped the adder's carries into a
       chain of about 40 gates, and placement strung the chain out along the 1.3 mm
       between the multiplier and the contexts.
     - serious
     - Synthesis maps the adder straight into library cells as a Kogge-Stone adder, six
       prefix levels deep, which ABC leaves alone (``flow/back_adder_map.v``). At
       synthesis the worst path through it gained 1.9 ns, and in r41 it is no longer
       among the worst paths at placement (+1.29 ns on placement estimates, ideal
       clocks).
     - runs r39 and r41 (``runs/r39_slot_mend.rst``, ``runs/r41_back_adder.rst``)
