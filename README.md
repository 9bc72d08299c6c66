# Akeley-ASRC

The Akeley-ASRC is a 16-channel jitter-attenuating asynchronous sample-rate converter for
studio and broadcast clocking, built in IHP SG13G2 at 115.2 MHz. It takes four TDM input
ports of four 24-bit channels at 44.1 to 192 kHz, tracks every input word clock against
the house word clock with a time-shared third-order loop filter (50 Hz while acquiring,
2 Hz once locked), and converts all 16 channels to the house rate with a 128-tap,
32-phase polyphase filter on four MAC lanes. Coefficients and the loop state are
loaded over SPI. The chip is one flat level, `akeley_asrc`, with eight 512x64 SRAMs in
a 64-pad ring with seal ring and fill. Release 1.1 adds half-band decimation ahead of the
polyphase filter for ports faster than the house, so that they no longer alias. Release
1.2 mends three faults of release 1.1 in coefficient access, receiver reset and the output
buffer.

![Routed layout of release 1.2, run r38: lanes 0 to 3 (red, orange, gold, purple) in strips along their sample banks S0 to S3, the interpolator (blue) at the centre, loop filter green, scheduler pink, output buffer cyan, other logic grey](runs/routed_r38.png)

**Status: release 1.2 is signed off (run r38).** In r38, `make signoff
SIGNOFF_ARGS=--record` ended `SIGNOFF PASS` (29 checks passed), and then `signoff run
signoff/akeley_asrc.toml --release` on that build ended `SIGNOFF PASS` (30 checks passed, `lock` and `record` among them; `runs/r38_signoff.txt`;
`signoff/pending` is empty). Every project check that `make signoff` runs after it passed, each beside its bad input (top layer, density, clock report, utilization, coefficient latency, four-state reset, scan shift, floorplan and views), run as the groups of `make project-checks` side by side once the make's own run of them was stopped after the top-layer and density checks to save time. The RTL is that of 9547f05, and the
design and flow are commit 657e9ef; the `--record` run's figures are committed as
`runs/signoff.csv` in 0e5c1db.

How r38 was built (`runs/r35_release_build.rst`): a clean clone of 6fe79aa with an empty
build folder ran synthesis through detailed routing (run r35). That folder, and then a copy
of it, moved to 98d10b5, f200895 and 657e9ef, whose changes touch only the ECO (`flow/eco.tcl`), so
that the content keys of synthesis to routing stayed the same and only the ECO, fill,
GDS and sign-off were built again at 657e9ef. A build of 657e9ef from one empty folder was
not run to the end: r36, a clean clone of 98d10b5 (the same synthesis-to-routing inputs),
gave r35's placement and tree databases bit for bit and was stopped in detailed routing.
To rebuild release 1.2, check out 0e5c1db and run `make signoff` from an empty build folder.

The faults and their mends, each with a bench vector that fails on release 1.1's RTL and
passes on the mended one (`tests/cases/README.rst`):

* Coefficient access with RUN 0 while the half-band passes ran waited for the scheduler's
  idle state, up to about 600 cycles, so entries were stored and read back wrong. An
  access now starts in any cycle without a kernel tap, and a read word is filled at most
  17 MCLK cycles after its request (16 at worst in the bench, whose SPI probe asserts the
  bound on every read). An access is refused while a frame taken with RUN 1 is still
  computed (`coef_passes`, `coef_after_run`).
* A receiver reset set in the middle of a frame left that count unwritten, so its ring
  slot kept the sample of 256 frames before. Every count from the set to the first frame
  after the release is now written once, with its frame or with zero (`rxreset_mid`,
  `rxreset_dec96`, `rxreset_late`, `rxreset_reclass`; `reclass_shrink` regenerated).
* A result that reached the transmitter after a frame start was followed by the next
  result written into the half being replayed. A result is now written only while the
  transmitter is known to play the half passed last; after a late one the next is
  dropped (`late_result`, compared as whole results).

The model tests passed 65 of 65 and `make bench-random` 192 of 192 runs on 71e1dbb (run
m07, `runs/m07_mutants.rst`). The specification and the interface describe the mended RTL.

What changed in the flow for this layout. The mended RTL's first layout, r33, missed setup
by 1.691 ns after global routing on the loop filter's paths into its context registers
(`runs/r33_mended_rtl.rst`). Their adder, the back unit's 60-bit sum, had been mapped by
ABC into a chain of about 70 gates, because ABC recovers area up to the least depth of
the module it maps. Synthesis now keeps that adder as a module of its own
(`flow/synth_keep.tcl`, 6fe79aa), and r35 placed at +0.152 ns and read -0.083 ns after
global routing. The ECO's reroute now takes its guides from a whole global routing
(98d10b5), since its incremental pass over every net stopped on congestion. A split net
now keeps its loads and wire while its driver moves to the new buffer, which the ECO's
view times early for hold, and the ECO repairs hold to 0.1 ns (f200895, 657e9ef): with
the loads moved instead, one split flop's path into the coefficient banks missed hold at
sign-off by 0.023 ns (r35) and 0.103 ns (r37).

Release 1.1 is run r32 (design and flow 9c1ea6b, figures 192e256; `runs/r32_signoff.txt`,
`runs/r31_release_build.rst`); its targets table is the README's at 192e256. To rebuild it,
check out 192e256 and run `make signoff` from an empty build folder. Release 1.0 is run r21
(`SIGNOFF PASS` with `--release`, 30 checks passed). Its design and flow are commit
59b937c, and its release run was made at dd219d6. To rebuild it, check out 59b937c and run
`make signoff` from an empty build folder.

## Targets of release 1.2

Run r38 (`runs/r35_release_build.rst`), judged by `signoff run --record` in its `make
signoff` and then `--release` on the same final database. Slow corner (1.08 V, 125 C) with
5% OCV, hold also at the typical and fast corners, parasitics extracted by `signoff run`
unless noted. The model and bench figures come from the same RTL (9547f05), through the
bench, coverage and mutant checks of the same sign-off run where named.

| Target | Limit | Measured | From |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | +0.186 ns at slow (SPI read path, `read_addr[2]` to `read_word[8]`); +3.523 typical, +4.071 fast | r38 `slack` |
| Scan shift, `shift` | 40 ns | +3.724 ns worst, slow | r38 `slack` |
| Hold, both modes, three corners | 50 ps uncertainty | +0.081 ns worst (fast, both modes, `ctx_wr_data[31]` into coefficient bank 1); +0.155 typical, +0.266 slow | r38 `slack` |
| Registers on port paths | sign-off's `clocks` bars | 0.666 ns worst in `func` (the SPI's `miso` register, against 1.5); 0.409 ns of MCLK port skew in `shift` (against 1.2) | r38 `clocks` |
| MCLK skew, insertion, SRAM leads, hold buffers | 0.6 ns (aim 0.5), 3.5 ns, 0.15 ns lead, 8% | on the release run's slow parasitics: skew 0.520 ns (within 0.6, 0.020 over the aim), insertion 3.093 ns, SRAM clock pins 0.124 to 0.228 ns ahead of the flop mean; fast: 0.224 ns and 1.347 ns; hold buffers 0.80% (658 cells). On the flow's extraction (`make clock-report`): 0.504 ns, 3.003 ns, leads 0.122 to 0.228 ns | `runs/release_clock.txt`, `make clock-report` |
| Static IR drop, VDD and VSS | 3% | 0.36% (4.29 mV) and 1.26% (15.2 mV) | r38 `ir` |
| Slew, load and fanout | the kit's and the SDC's limits | `electrical` passes at all three corners in both modes | r38 |
| DRC with seal ring and fill, main decks | no marker | 0 markers (854 `Pad.fR` markers inside the pads' black boxes not counted) | r38 `drc` |
| LVS | clean | 21 of 21 items | r38 `lvs` |
| Routing rules, opens and shorts | none | `routing` passes, 5 items, 0 of 81,448 signal nets open | r38 |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | none of 81,344 routed signal nets (`make top-layer`) | r38 |
| Die area (goal) | at most 7.79e6 um2 | 7.7841e6 um2, die 2,790 um square, core 2,056.32 um | r38 |
| Core square at 52% starting utilization | `make utilization` (52 +- 2%) | 53.9% at the floorplan, core 2,056.32 um square; 60.5% final | r38 |
| Alias rejection, twelve decimated pairs of rates | 90 dB | 92.04 dB worst | model `AliasTest` |
| Passband below 0.40 of the lower of house and ring rate | within 0.1 dB | within 0.0017 dB | model `AliasTest` |
| Latency of a decimated port | stated | 0.92 ms (192 into 96 kHz) to 2.07 ms (176.4 into 44.1 kHz) | model `LatencyTest`, specification |
| Decimated workloads, 16 channels, 64 frames | no overrun or dropped frame, bit for bit | met (bench run `workload_dec`) | r38 `bench` |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | r38 `bench` |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | r38 `bench` |
| Accumulate loop; coefficient address to accumulator | one cycle; at most 11 stages | one cycle in every lane (56 of 56 accumulator bits); 9 stages in every lane (final database's netlist) | `make coef-latency` |
| Coverage and mutants | the command's bars | 99.805% lines, 99.577% branches; mutants 27 of 30 (3 proved equivalent), control 18 of 20 | r38 |
| Random starts | every bench run | 192 of 192 runs (12 runs, seeds 1 to 16) at 71e1dbb | `make bench-random` |
| Cell count (estimate, not a limit) | about 31,000 | 74,572 at synthesis; 60,027 cells by `size`'s count, buffers and ties aside (at most 93,000; 62,000 planned); 1.3585e6 um2 of standard cells after routing | r38 |
| Power, 192 kHz workload, typical | none set | 89.0 mW, 47.8 mW of it in the clock network | r38 `power` |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | `SIGNOFF PASS` with `--record` and with `--release` (`runs/r38_signoff.txt`) | r38 / 657e9ef |

## Targets of release 1.0

Run r21: a clone of dcd39fe with an empty build folder ran `make route` (synthesis to
detailed routing); the clone then moved to 59b937c, whose changes touch only the fill
stage's inputs and documents, so that the content keys of synthesis to routing stayed the
same and only the ECO, fill and GDS were built there (`make gds`). Its routed database is
bit for bit the one of run r19. It was judged by `signoff run signoff/akeley_asrc.toml
--record` (`make signoff-run SIGNOFF_ARGS=--record`), with the project's own checks run
as the groups of `make project-checks` side by side, and then by `signoff run
signoff/akeley_asrc.toml --release` at dd219d6. Slow corner (1.08 V, 125 C) with 5%
OCV, hold also at the fast corner, parasitics extracted by `signoff run` unless noted.
The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | +0.172 ns at slow (SPI read path); +3.326 typical, +4.100 fast (`slack` passes) | r21 / 59b937c |
| Scan shift, `shift` | 40 ns | +1.436 ns worst, slow | r21 / 59b937c |
| Hold, both modes, three corners | 50 ps uncertainty | +0.045 ns worst (fast corner, both modes; `slack` hold items pass) | r21 / 59b937c |
| MCLK skew, flops and SRAM clock pins | 0.6 ns (aim 0.5) | 0.429 ns (`make clock-report`, flow's extraction); 0.461 ns on the release run's slow parasitics, 0.200 ns fast (`runs/r21_release_clock.txt`) | r21 / 59b937c |
| MCLK insertion from the pad | 3.5 ns | 2.910 ns (`make clock-report`); 2.992 ns on the release run's slow parasitics | r21 / 59b937c |
| Hold buffers | under 8% of cell area | 0.74% (539 cells) | r21 / 59b937c |
| Static IR drop, VDD | 3% | 3.97 mV, 0.33% (`ir` passes) | r21 / 59b937c |
| Static IR drop, VSS | 3% | 4.7 mV, 0.39% (`ir` passes) | r21 / 59b937c |
| Slew, load and fanout | the kit's and the SDC's limits | `electrical` passes, every pin within its slew, load and fanout limits at all three corners | r21 / 59b937c |
| DRC with seal ring and fill, main decks | no marker | `drc` passes; front end and back end 0 counted markers; `Pad.fR` noted and not counted | r21 / 59b937c |
| LVS | clean | `lvs` passes, 21 of 21 items | r21 / 59b937c |
| Routing rules, opens and shorts | none | `routing` passes, 5 items | r21 / 59b937c |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | none of 71,829 routed signal nets (`make top-layer`) | r21 / 59b937c |
| Die area (goal) | at most 7.79e6 um2 | 7.7841e6 um2, die 2,790 um square, core 2,026.08 um | r21 / 59b937c |
| Core square at 52% starting utilization | `make utilization` | 52.4%, square | r21 / 59b937c |
| Lanes in their strips, read registers at the pins | `make check-floorplan` | 4 lanes in their strips, read registers 27.7 to 44.8 um from their pins | r21 / 59b937c |
| Accumulate loop | one cycle | one cycle in every lane (`make coef-latency`) | r21 / 59b937c |
| Coefficient address to accumulator | at most 11 stages | 9 stages (`make coef-latency`) | r21 / 59b937c |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | r21 / 59b937c |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | r21 / 59b937c |
| Coverage and mutants | the command's bars | 99.4% lines, 98.4% branches; mutants 26 of 30, control 20 of 20 | r21 / 59b937c |
| Cell count (estimate, not a limit) | about 31,000 | 53,044 logic cells (1.7 times) | r21 / 59b937c |
| Power, 192 kHz workload, typical | none set | 72.8 mW, 37.3 mW of it in the clock network | r21 / 59b937c |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | `SIGNOFF PASS` with `--record` (29 passed) and with `--release` (30 passed, `record` among them; `runs/r21_signoff.txt`) | r21 / 59b937c, dd219d6 |

Of the specification's three exit criteria, all three hold on this build: every target
is met with extracted parasitics and the chip passes sign-off with seal ring and fill;
the clock report gives skew and insertion to the flops and to each SRAM clock pin at the
slow and fast corners, and the hold-buffer share (`runs/r21_release_clock.txt`); and the
sustained workload converts 16 channels at 192 kHz in 39,168 cycles, within 50,000, and
the bandwidth switch matches the model bit for bit (bench, run r21).

## What is closed and what is open

Closed: the specification, the interface, the integration notes and the review table;
the reference model with its tests; the full RTL at `LANES = 4`, frozen; the top-level
testbench with coverage and mutants; the floorplan by the data flow (lanes fenced into
their strips, read registers at their pins, the interpolator at the centre, every core
supply pad strapped to the ring, rows trimmed 3 um from the banks' sides), checked by
`make check-floorplan` on the placed and the final database (a sample bank's own tie
cells are held within 50 um of the bank rather than to the lane's strip, since r33's
placement legalized one 21.5 um past the strip's end); the ECO on the kit's
extraction (`flow/eco.tcl`), which closed the last setup endpoint and the pins over slew
and load, and balances the clock tree on the routed chip (`flow/eco_clock.tcl`, MCLK
skew from 0.633 ns in r19 to 0.429 ns); routing with no violation, open or short; DRC
with seal ring and fill; LVS; setup and hold in both modes at all three corners; the IR
drop from all sixteen core pads; the scan shift through all four chains of the final
database; the hand-off views; and release 1.0 (`signoff run --release`, r21). For
release 1.1: the specification's Decimation section with its review (D1 to D7 in
`doc/design_review.rst`), the model with its alias, passband, latency, count-wrap and
rate-change tests, the decimation RTL, the decimated bench runs, coverage and mutants at
the command's bars, the bench's power-up from random starts (review case N1), global
placement's repair without `RSZ-2008` (N4), the two faults of the tree step found in run
r23, the SRAM clock leads within the plan's window (review case N2: 0.108 to 0.194 ns ahead of
the flop mean at slow on r32's release parasitics, `runs/r32_release_clock.txt`; two of r38's leads lie outside it, see below), the ECO's moves of a far test clock mux
and of buffers far from single-size drivers (r26 to r28), the test clock feed on the
tree's root and the delay cells over their load (r30's two sign-off misses, closed in
r32), the 52% core in the 2,790 um die (53.3% at the floorplan, r32), release 1.1 built
by one `make signoff` from an empty folder and signed off with `--record` and
`--release` (review case N3, r32). For release 1.2: the three mends with their vectors,
the loop filter's back-unit adder kept as a module in synthesis, the ECO's whole global
routing and its split nets timed early for hold, release 1.2 signed off with `--record`
and `--release` (r38), and `runs/signoff.csv`, written by r38's `--record` run.

Every run of the bench also passes from Verilator's random start values
(`+verilator+rand+reset+2`) with seeds 1 to 16, on the RTL of release 1.0 and on that of
release 1.1 (commit 400934a, 192 of 192 runs) and on the mended RTL (71e1dbb, 192 of 192). These are the twelve runs of `design.json` and any
`[[extra_bench]]` run of the same bench (none at present), and `make test` plays them
(`make bench-random`). The seed also changes the bench's random fill of the SRAMs. A flop
whose asynchronous reset is already low at time zero keeps its start value in the
simulator, while silicon clears it on the level. The bench therefore holds `reset_n` high
and `test_mode` at 1 at time zero and lowers `reset_n` at 1 ps, so that every domain
reset and the SPI shifter's reset fall with an edge, and leaves test mode at 2 ps. MCLK's
first rising edge comes one period later, because an edge at 1 ps would let the
coefficient banks take a write from the random start of their enable flops. With the old
power-up the bench failed on seeds 2, 3, 4, 6, 7 and 9 of 1 to 9, for these two reasons
only. The flops without a reset (the scheduler's, lanes', interpolator's and output
buffer's pipeline registers) showed no dependence on their start value. The random starts
are two-valued and cover the RTL only. X propagation is left to the four-state reset
check and the netlist to the command's `gatesim`, which `make test` does not run. Later
resets in a run start from the state the run reached, not from random values.

Open in release 1.2, and known limits:

* Release 1.2 was not built by one `make signoff` from an empty folder at its own commit:
  synthesis to routing were built at 6fe79aa and kept by their content keys while the
  ECO onwards was built again at 657e9ef in the same folder (run r38). r36, a build of
  98d10b5 from an empty folder, matched r35's placement and tree bit for bit, and its
  global routing's repair read the same figures, but its global-route database differs
  in its bytes (not traced), and it was stopped in detailed routing.
* In the ECO's view, a split net's loads are timed as reached with no wire, early for hold
  and late for nothing, so the hold repair gives them more delay than the routed wire
  needs: r38's one split net (`u_core.access_wdata[14]`, the coefficient write data, into
  the four coefficient banks) read -0.536 ns before the repair and +0.254 ns after it in
  that view. The routed wire's delay then adds to that margin; setup on those paths has
  more than 5 ns to spare. The view is not corrected by an extraction of the new nets.
* The ECO's incremental global routing of every net at once left congestion on r35 that a
  whole global routing of the same chip does not have (`GRT-0232`); the ECO now closes
  the incremental mode with `-allow_congestion` and routes the chip globally again in
  full (8 extra iterations on r38, no overflow). Why the incremental pass congests was
  not traced.
* Control mutant 103 of the mended RTL's draw (the bank clear left out of the skip of a
  receiver reset's owed counts) survives. A differential run of 45 engine and receiver
  reset episodes saw it write extra zero frames and no output change
  (`runs/m07_mutants.rst`).
* The interface's window for a RUN, SOFT_MUTE, RX_RESET or `mute` change at a house event
  (19 to 53 cycles after the LRCLK rise) has its upper figure from a sweep of arrival
  patterns on the loop filter alone, not from a proof.

* The ECO's reroute moves setup: r26's select path read +0.091 ns on the first route and
  -0.174 ns at sign-off after the reroute (r22: +0.062 and -0.128 ns on the SPI read
  path). r28 met it by moving buffers to their single-size drivers before the reroute,
  and its worst setup is +0.275 ns, but the ECO still does not extract the rerouted chip,
  since extraction there drops the router's patches (r18), so only sign-off sees the
  final figure. The ECO's view after its clock balance and sizing also read that path
  0.35 ns better than before them, which was not traced; the buffer moves now use the
  view before the balance.
* MCLK skew on the release run's slow parasitics is 0.520 ns, within the specification's
  0.6 ns but over its 0.5 ns aim (0.504 ns on the flow's extraction); the latest flop is
  in the loop filter's context 2 (3.093 ns) and the earliest coefficient bank 3's clock
  pin (2.421 ns), so the SRAM lead adds to the flop spread (`runs/release_clock.txt`).
* Two SRAM clock pins lead the flop mean by more than the plan's 0.15 +- 0.05 ns at slow
  (review case N2): coefficient bank 3 by 0.228 ns and sample bank 3 by 0.202 ns on the
  release run's parasitics (0.228 and 0.205 ns on the flow's extraction). The ECO's
  balance removed bank 3's tap and hung its pin on a tree net 568 um away, estimated
  0.195 ns in its view before the reroute. At fast every lead is 0.045 to 0.099 ns.
* The port domains' test clock feed is put on the tree's root by the ECO, because the
  tree builder takes it for one of its sinks and puts it on a leaf (r30: 1.1 ns late,
  1.478 ns of port skew in shift mode). The tree step itself could keep the feed out of
  the tree and hang it on the root afterwards, as it does for the SRAM clock pins; that
  was not tried. The feed on the root adds 38 hold buffers in the ECO for the shift
  mode's paths from the port domains.
* Hold at the fast corner is +0.081 ns in both modes (r38; +0.028 ns in r32), on
  `ctx_wr_data[31]` into coefficient bank 1's `A_DIN[63]`; the ECO now repairs hold to
  0.1 ns in its view.
* VSS's static IR drop is 1.26% (15.2 mV, within 3%; 1.62% in r32), at a cell in the
  corner between banks S0 and C1 (x 2,219, y 465 um); VDD's is 0.36%. Why that corner
  drops more than the rest of the core was not traced.
* `record` in r38's release run compares with r38's own `--record` figures. Against
  release 1.1's (r32), the timed endpoints rose from 60,428 to 61,784, the excepted
  endpoints from 19,226 to 19,658 and the synthesized cells from 72,811 to 74,572, with
  the mends' new registers and synchronizers; the endpoints were not traced one by one.
* The cell count is 1.7 times the 31,000 of the estimate in release 1.0, almost all of
  it in the loop filter, and release 1.1 adds about 8,500 cells at synthesis, almost all
  in the scheduler (see `doc/plan.rst`, Cell count and LANES).
* Mutants 0, 7, 9 and 13 survive on release 1.1's RTL (0, 7 and 13 on the mended RTL). Each needs an input that the specification forbids or
  leaves undefined (`runs/m03_mutants.rst`). Mutant 100 of the control draw survives on
  release 1.1's RTL, and no input was found that shows it (`runs/m04_mutants.rst`).
* The bench's runs take 68 s in all in `signoff run` on the mended RTL (r38; 94 s in run
  m07 on a busier machine), over the command's guidance of 40 s, which makes `mutants`
  slow. On release 1.1's RTL they took 47 to 48 s.
* Global placement's timing-driven repair stopped on `RSZ-2008` (wire step options empty)
  whenever its input changed. The placer clamps fenced cells that their wires pull
  outside onto the fence's corners, and the resizer's rebuffering cannot buffer between
  loads on one point, so more than 8 loads of a net there leave it without a solution.
  The flow now leaves every net with more than 8 loads in one fence out of that repair
  and buffers them after global placement (review case N4). Run r22 placed through both
  timing-driven iterations at +0.08 ns (347 nets left out), and run r23 placed release
  1.1's netlist without the stop (361 nets). The rows are still trimmed after global
  placement, although the trim could now move back to the floorplan.
* The ECO (`flow/eco.tcl`) removes every signal wire and routes the chip again, because
  the detailed router could not reroute only the changed nets (660,000 violations in
  its first pass, and `DRT-1010` on its own wires into bank and pad pins). This adds
  25 to 50 minutes to a build (r28: 50 minutes to the GDS with three rounds of antenna
  repair).
* The clock tree step judges the SRAM taps and the gate copies on placement estimates;
  the ECO's balance on the extracted routed chip corrects them (`runs/r20_clock.rst`).
  A change that moves the tree needs that step to run again, which `make` does, since
  the fill stage follows the routed database.

Release 1.0's RTL was frozen at commit `751886e`. Release 1.1's RTL is frozen at
`906560f`, with two changes in release 1.1, each for a report (the registered `lock`
outputs, 400934a, and the loop divider's first-step register, f1ed71e), and the mends
after it (88af6a6 to 9547f05), as `doc/plan.rst`, RTL freeze, gives.

## Build and test

The tools are Verilator, Yosys, OpenROAD-flow-scripts, KLayout, Python 3 and the
`signoff` command, which is required. `PDK_ROOT` must point at the directory that holds
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

```sh
make test       # the checks that CI runs (.ci/run with an empty HOME on a clean clone of da6cfb8: 2,968 s on 15 cores, most of it the repair after placement; afe8854, release 1.1's RTL: 945 s; release 1.0's dd219d6: 901 s)
make place      # synthesis, floorplan and placement in build/flow
make signoff    # the rest of the flow to the chip GDS, the whole sign-off run, own checks and views
```

`make test` runs the model tests, `signoff run signoff/akeley_asrc.toml --only
lock,design,bench,coverage,mutants` and every bench run from random start values with
seeds 1 to 16 (`make bench-random`, about 5 minutes: a 90 s build on four cores, then
the runs three at a time, with the engine's busy figure of the decimated workloads) beside
the flow through placement, then, side by
side, the CI checks on the globally placed database (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), `signoff run
--early` on the placed database, the floorplan and scan check (`make check-floorplan`),
the coefficient-latency check and the four-state reset check, each own check also on
its bad input. Only `SIGNOFF PASS` from a whole `signoff run` is sign-off; no other
script stands in for it.

`make signoff` builds the clock tree and routes the chip. Before the filler cells,
`flow/eco.tcl` extracts the routed chip as sign-off does (the kit's rule set, 20 ohm a
cut on Via1 to Via4, capacitance times 1.12 at slow and 0.88 at fast), makes drivers
stronger where a pin would be over its slew or load limit on 25% more capacitance (a
driver that comes in one size only gets a `buf_8` beside it that takes its loads),
moves a buffer to its driver where the driver comes in one size only, lies more than
50 um away and the path is within 0.5 ns, repairs setup by sizing and hold, moves a hold
cell that its repair left more than 150 um from the centre of its loads to that centre,
and routes the chip again from a whole global routing; its log gives the extracted slack
before the repair, and the hold slack through each split net before and after it. Before the sizing it
balances MCLK (`flow/eco_clock.tcl`): the port domains' test clock feed goes onto the
output of the tree's root buffer, a clock gate copy whose flops come more than 0.15
ns after the flop mean moves to a tree net that brings them near it, an SRAM clock tap
whose lead is more than 0.05 ns from the plan's 0.15 ns gets the cell, tree net or
removal that brings it nearest, and a test clock mux more than 450 um from its tree's
root moves beside it. The target then writes the flow's GDS, adds the seal ring and
fill (`scripts/gds_finish.py`), runs `signoff run signoff/akeley_asrc.toml` in both
modes (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), and then the project's checks
on the final database, each beside its bad input: `make top-layer` (no signal wire or via
above Metal5, the measure of the specification's signal layers now that the command's
`top_layer` bar is withdrawn), the kit's density deck, MCLK skew, insertion, SRAM lead
and hold-buffer share (`make clock-report`), utilization, coefficient latency, the
four-state reset check, the scan shift through every chain, the floorplan check, the
hand-off views and the release reports. In run r21 on 15 cores, with other jobs
beside it in its first hour, synthesis to placement took 17 minutes, the tree 4, global
routing 47 and detailed routing 26, the ECO 30, the final report and GDS 16, and the
sign-off run 41 minutes (DRC and LVS most of it, with the extra rules left out). The tree runs at
8 threads and routing at 12 (`ROUTE_CORES`), since a run repeats exactly only at a fixed
thread count.

The kit's extra DRC rules are left out (`[decks] extra_rules = false` in
`signoff/akeley_asrc.toml`): the command's release bars leave them out above 10,000
cells, and the deck had not finished after 180 minutes in run r11. The main, wells and
density decks run in full.

Build outputs go to `build/`, which is never committed.

## Hand-off views

`make views` (run by `make signoff`) writes into `build/flow/views` from the final
database and the sign-off run's parasitics, and fails when a view is missing, empty or
cut short (`make views-fails`). The views are described in `doc/integration.rst`.

| View | File | Made by |
|---|---|---|
| Chip GDS with seal ring and fill | `akeley_asrc.gds` | `scripts/gds_finish.py`, copied by `make views` |
| LEF abstract with the pad pins | `akeley_asrc.lef` | `scripts/views.tcl` (`write_abstract_lef`) |
| Liberty models, slow and fast | `akeley_asrc_slow_1p08V_125C.lib`, `akeley_asrc_fast_1p32V_m40C.lib` | `scripts/views.tcl`, one session a corner |
| Netlist without and with supply pins | `akeley_asrc.v`, `akeley_asrc_pg.v` | `scripts/views.tcl` |
| SPEF at each extraction corner | `akeley_asrc_{slow,typ,fast}*.spef` | the sign-off run's extraction, copied by `scripts/views.py` |
| SDC of each mode as sign-off read it | `akeley_asrc_func.sdc`, `akeley_asrc_shift.sdc` | `scripts/views.tcl` |
| Pad list with bond pad centres | `akeley_asrc_pads.rst` | `scripts/pad_list.tcl` |

`make release-reports` writes the clock report (`runs/release_clock.txt`: skew and
insertion to the flops and to each SRAM clock pin at slow and fast, and the hold-buffer
share) and the timing report (`runs/release_timing.txt`: worst setup and hold paths of
each mode and corner, and each port group's slack against its board budget).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `asrc_pkg` |
| `tb/` | self-checking top-level testbench and its SRAM model |
| `model/` | reference model, prototype and vector generators |
| `tests/model/` | model tests |
| `tests/cases/` | test inputs written by the project (vectors, coefficient images, bad inputs of the own checks) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | synthesis, scan, floorplan, regions, power grid, placement, clock tree and routing scripts |
| `scripts/` | own checks, GDS finishing, views and reports |
| `.ci/run` | continuous integration entry point |
| `signoff/` | sign-off configuration, limits and the pending list |
| `runs/` | run table, records, pictures and report excerpts |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
