# Akeley-ASRC

The Akeley-ASRC is a 16-channel jitter-attenuating asynchronous sample-rate converter for
studio and broadcast clocking, built in IHP SG13G2 at 115.2 MHz. It takes four TDM input
ports of four 24-bit channels at 44.1 to 192 kHz, tracks every input word clock against
the house word clock with a time-shared third-order loop filter (50 Hz while acquiring,
2 Hz once locked), and converts all 16 channels to the house rate with a 128-tap,
32-phase polyphase filter on four MAC lanes. A port faster than the house passes through
half-band decimation ahead of the polyphase filter, so that it does not alias.
Coefficients and the loop state are loaded over SPI. The chip is one flat level,
`akeley_asrc`, with eight 512x64 SRAMs in a 64-pad ring with seal ring and fill.

![Routed layout of run r39 (release 1.3's RTL, not signed off): lanes 0 to 3 (red, orange, gold, purple) in strips along their sample banks S0 to S3, the interpolator (blue) at the centre, loop filter green, scheduler pink, output buffer cyan, other logic grey](runs/routed_r39.png)

**Status: release 1.3 is not signed off.** Its RTL (commit 4d3ba4d) and bench pass every
function check, but its layout, run r39, misses setup at sign-off by 0.631 ns at the slow
corner, on the loop filter's paths from the multiplier through the back adder into the
five contexts' wide fields (`runs/r39_slot_mend.rst`). `signoff run` on r39 ended
`SIGNOFF FAIL` (28 checks passed; `slack` and `record` failed). r39 also misses hold in
`shift` at the fast corner by 0.030 ns and the MCLK skew limit by 0.044 ns. The last
signed-off release is release 1.2 (run r38); to rebuild it, check out 0e5c1db and run `make signoff` from an empty build folder. Release 1.2 writes
two frames of a decimated port into one slot of its input region when a receiver
reset's zero frame follows a frame that waited behind the S2 passes (bench vector
`rxreset_wait`), which the RTL of release 1.3 does not.

Release 1.1 is run r32 (check out 192e256) and release 1.0 run r21 (design and flow
59b937c, release run at dd219d6). The README at each of 0e5c1db, 192e256 and dd219d6
gives that release's targets.

## Targets of release 1.3

Run r39 (`runs/r39_slot_mend.rst`): a clean clone of 4d3ba4d with an empty build folder
built the flow to the chip GDS (`make gds`). The clone then moved to 047c487, whose flow
inputs have the same content, and `signoff run signoff/akeley_asrc.toml` (`make
signoff-run`, without `--record`) and the project checks ran on that build. Slow corner
(1.08 V, 125 C) with 5% OCV, hold also at the typical and fast corners, parasitics
extracted by `signoff run` unless noted. The function figures come from the same RTL
through run m08 on 8f11f1c and through r39's own sign-off run.

| Target | Limit | Measured | From |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | **missed**: -0.631 ns at slow, 23 of 19,533 endpoints (TNS -5.644 ns), all into the contexts' wide fields from the multiplier's `scaled` through the back adder; +2.993 typical, +4.183 fast | r39 `slack` |
| Scan shift, `shift` | 40 ns | +2.483 ns worst, slow | r39 `slack` |
| Hold, both modes, three corners | 50 ps uncertainty | **missed**: -0.030 ns in `shift` at fast on 2 endpoints (the SPI's `read_toggle` and `write_toggle` into their synchronizers' first flops); `func` +0.072 fast, +0.137 typical, +0.249 slow | r39 `slack` |
| Registers on port paths | sign-off's `clocks` bars | `clocks` passes, 28 of 28 items; port skew 0.660 ns | r39 `clocks` |
| MCLK skew, insertion, SRAM leads, hold buffers | 0.6 ns (aim 0.5), 3.5 ns, 0.15 ns lead, 8% | **skew missed**: 0.644 ns on the flow's extraction (`make clock-report`), latest flop in context 3 (3.135 ns), earliest in lane 1 (2.345 ns); insertion 3.135 ns; SRAM clock pins 0.062 to 0.177 ns ahead of the flop mean, coefficient bank 0 (0.062) outside the plan's 0.15 +- 0.05; hold buffers 0.80% (662 cells) | `make clock-report` on r39 |
| Static IR drop, VDD and VSS | 3% | 0.37% (4.4 mV) and 1.54% (18.5 mV) | r39 `ir` |
| Slew, load and fanout | the kit's and the SDC's limits | `electrical` passes at all three corners in both modes | r39 |
| DRC with seal ring and fill, main decks | no marker | `drc` passes, 0 counted markers | r39 `drc` |
| LVS | clean | 21 of 21 items | r39 `lvs` |
| Routing rules, opens and shorts | none | `routing` passes, 5 items | r39 |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | none of 81,226 routed signal nets (`make top-layer`) | r39 |
| Die area (goal) | at most 7.79e6 um2 | 7.7841e6 um2, die 2,790 um square, core 2,056.32 um | r39 `goals` |
| Core square at 52% starting utilization | `make utilization` (52 +- 2%) | 53.9% at the floorplan, core 2,056.32 um square; 60.7% final | r39 |
| Alias rejection, twelve decimated pairs of rates | 90 dB | 92.04 dB worst | model `AliasTest` |
| Passband below 0.40 of the lower of house and ring rate | within 0.1 dB | within 0.0017 dB | model `AliasTest` |
| Latency of a decimated port | stated | 0.92 ms (192 into 96 kHz) to 2.07 ms (176.4 into 44.1 kHz) | model `LatencyTest`, specification |
| Decimated workloads, 16 channels, 64 frames | no overrun or dropped frame, bit for bit | met (bench run `workload_dec`) | r39 `bench` |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | r39 `bench` |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | r39 `bench` |
| Accumulate loop; coefficient address to accumulator | one cycle; at most 11 stages | one cycle in every lane (56 of 56 accumulator bits); 9 stages in every lane | `make coef-latency` on r39 |
| Coverage and mutants | the command's bars | 99.806% lines, 99.579% branches; mutants 26 of 30 (2 proved equivalent), control 18 of 20 | r39, m08 |
| Random starts | every bench run | 192 of 192 runs (12 runs, seeds 1 to 16) at 8f11f1c | `make bench-random` |
| Cell count (estimate, not a limit) | about 31,000 | 74,352 at synthesis; 59,885 cells by `size`'s count, buffers and ties aside; 1.366e6 um2 of standard cells after routing | r39 |
| Power, 192 kHz workload, typical | none set | 89.5 mW, 48.8 mW of it in the clock network | r39 `power` |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | **not met**: `SIGNOFF FAIL`, 28 passed, `slack` and `record` failed (`record` compares with release 1.2's figures in `runs/signoff.csv`) | r39 |

## What is closed and what is open

Closed in release 1.3:

* The specification, the interface, the integration notes and the design review.
* The reference model with its tests, and the bench vectors that it writes.
* The RTL at `LANES = 4`, frozen at 4d3ba4d (specification, RTL freeze), with half-band
  decimation, coefficient access beside the passes, receiver resets that write every
  count once, and output results written only beside a played half.
* The top-level testbench with coverage and mutants at the command's bars, every run
  also from 16 random starts, and its probes of the SPI read word, the engine's busy
  time and the decimated ports' frame slots.
* The floorplan by the data flow: lanes fenced into their strips along their sample
  banks, read registers at their pins, the interpolator at the centre, every core supply
  pad strapped to the ring, and rows trimmed 3 um from the banks' sides (`make
  check-floorplan`).
* The clock tree with its balance on the routed, extracted chip (`flow/eco_clock.tcl`),
  and the ECO on the kit's extraction (`flow/eco.tcl`).
* On r39: routing with no violation, open or short; DRC with seal ring and fill; LVS;
  the IR drop from all sixteen core pads; the scan shift through all four chains of the
  final database; utilization; every own check but the clock report, each beside its bad
  input.

Open in release 1.3, and known limits:

* Release 1.3's layout is not closed. In r39, sign-off's slow corner misses setup by
  0.631 ns in `func` on 23 endpoints, all contexts' wide fields fed from the multiplier's
  `scaled` through the carry-save logic and the back adder (review case N5). On the
  tree's database the adder is 4.9 ns of the worst path and the result bus with its
  wire 2.1 ns. r35 placed the same logic at +0.152 ns, and r39's netlist differs from
  r35's only in the scheduler, so the margin of these paths follows where global
  placement strings the adder out. Gathering
  the adder after global placement (r40) placed it at -0.878 ns, worse. Not tried: the
  speed script for the adder alone (2.80 against 3.14 ns mapped alone with no wire; a
  first try to map it in the canonicalize hook stopped synthesis with `reference nand2
  cell not found`), a register stage on the result bus, and a region for the whole back
  unit. Release 1.3 therefore has no `--record` or `--release` run, and
  `runs/signoff.csv` still holds release 1.2's figures.
* In the ECO's view a split net's loads are timed as reached with no wire, early for hold,
  and the view is not corrected by an extraction of the new nets.
* The ECO closes the incremental global routing with `-allow_congestion` and routes the
  chip globally again in full, because its incremental pass over every net congested on
  r35 (`GRT-0232`); why it congests was not traced.
* Control mutants 100 (`m04_mutants.rst`) and 103 (`m07_mutants.rst`) survive, with no
  input found that shows them; mutants 0, 7, 9 and 13 each remove a flop's reset and need
  an input that the specification forbids or leaves undefined (`m03_mutants.rst`).
* The loop forms a house event's enables at most 53 cycles after the sampled LRCLK rise.
  The figure is derived from the loop's event order and is the worst of an exhaustive
  sweep of 1,753,941 arrival patterns in a loop-only harness, which is not in the tree.
* The model takes a frame as written 100 cycles after its edge 120 (`FRAME_WRITTEN`),
  while the specification's bound is 243 cycles, or 148 with no zero frame ahead. A set
  of `RX_RESET` between the two while several ports' frames wait would be predicted as
  kept where the chip writes zeros. No vector places one there; the longest wait in the
  vectors is 48 cycles from take to grant.
* The bench's busy budget for the decimated workloads (`tests/cases/README.rst`) keeps 39
  cycles for the half index, while the frame schedule leaves 19 at 192 kHz + 1,000 ppm.
  When the engine finishes 580 cycles after the rise, its index is passed about 21
  cycles before the next house event, short of the 31 that the output buffer's index path
  needs, so the transmitter's returned half serves then (specification, Frame schedule).
* `rxreset_wait` covers ports decimated by 2 into a 96 kHz house. The same case with
  ports decimated by 4 into a 44.1 or 48 kHz house has no vector; the mend does not depend
  on the factor.
* MCLK skew on r39 is 0.644 ns on the flow's extraction, over the specification's 0.6 ns.
  The latest flops are the contexts' (context 3's `t_low[18]` at 3.135 ns): 25 of the
  contexts' late gate copies had no tree net within reach of the ECO's balance
  (`FLW-0941`). Coefficient bank 0's clock pin leads the flop mean by 0.062 ns, outside
  the plan's 0.15 +- 0.05 ns (review case N2).
* Hold in `shift` mode at the fast corner misses by 0.030 ns on r39, from the SPI's read
  and write toggles into their synchronizers' first flops. Why the ECO's hold repair,
  to 0.1 ns in its view, left them short was not traced.
* VSS's static IR drop is 1.54% on r39 (within 3%), at the corner between banks S0 and
  C1 (x 2,227, y 465 um); why that corner drops more than the rest was not traced.
* The cell count is 1.7 times the 31,000 of the estimate (specification, Cell count and
  LANES).
* The bench's runs take 42 to 43 s in all in `signoff run` (r39, m08), over the
  command's guidance of 40 s.
* Global placement's timing-driven repair leaves every net with more than 8 loads in one
  fence to the repair after global placement (review case N4); the rows are still
  trimmed after global placement.
* The ECO removes every signal wire and routes the chip again, since the detailed router
  could not reroute only the changed nets; on r39 it took 27 minutes.
* The clock tree step judges the SRAM taps and the gate copies on placement estimates,
  and the ECO's balance corrects them on the extracted routed chip.
* The port domains' test clock feed is put on the tree's root by the ECO, because the
  tree builder takes it for a sink; the tree step could keep it out of the tree instead.

## Build and test

The tools are Verilator, Yosys, OpenROAD-flow-scripts, KLayout, Python 3 and the
`signoff` command, which is required. `PDK_ROOT` must point at the directory that holds
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

```sh
make test       # the checks that CI runs (.ci/run with an empty HOME on a clean clone of 03723af: 1,896 s on 15 cores)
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
hand-off views and the release reports. In run r39 on 15 cores, synthesis took 3 minutes,
placement 43 (with other jobs beside it), the tree 17, global routing with its repair 41
and detailed routing 26, the ECO 27, the final report and the flow's GDS 8 and the seal
ring and fill 8, and the sign-off run 38 minutes (DRC and LVS most of it, with the extra
rules left out). The tree runs at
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
