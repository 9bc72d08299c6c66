# Akeley-ASRC

The Akeley-ASRC is a 16-channel jitter-attenuating asynchronous sample-rate converter for
studio and broadcast clocking, built in IHP SG13G2 at 115.2 MHz. It takes four TDM input
ports of four 24-bit channels at 44.1 to 192 kHz, tracks every input word clock against
the house word clock with a time-shared third-order loop filter (50 Hz while acquiring,
2 Hz once locked), and converts all 16 channels to the house rate with a 128-tap,
32-phase polyphase filter on four MAC lanes. Coefficients and the loop state are
loaded over SPI. The chip is one flat level, `akeley_asrc`, with eight 512x64 SRAMs in
a 64-pad ring with seal ring and fill.

![Routed layout, run r19: lanes 0 to 3 (red, orange, gold, purple) in strips along their sample banks S0 to S3, the interpolator (blue) at the centre, loop filter green, scheduler pink, output buffer cyan, other logic grey](runs/routed.png)

**Status: not signed off.** Run r19, `make signoff` on a clean checkout of 072cb56,
ended `SIGNOFF PASS` (29 checks passed, `lock` among them; `signoff/pending` is empty),
but one of the project's own checks failed on the same build: `make clock-report` reads
0.633 ns of MCLK skew against the limit of 0.6 (r14: 0.414). The ECO that closed setup,
slew and load routes the whole chip again, clock nets included, and the latest flop's
clock arrival grew from 2.939 to 3.030 ns. Release 1.0 has not been made.

## Targets

Run r19 is commit 072cb56 built from a clean checkout with an empty build folder and
judged by `signoff run signoff/akeley_asrc.toml --record` (`make signoff-run`), with the
project's own checks run as the groups of `make project-checks`, side by side. Its synthesis, floorplan, placement and tree were built at 62eab9e and
bc00f16 and its routing at bc00f16, whose inputs to those stages are the same as
072cb56's; the ECO, fill and GDS were built at 072cb56. Slow corner (1.08 V, 125 C) with
5% OCV, hold also at the fast corner, parasitics extracted by `signoff run` unless noted.
The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | +0.146 ns at slow (SPI read path); +3.324 typical, +4.099 fast (`slack` passes) | r19 / 072cb56 |
| Scan shift, `shift` | 40 ns | +1.384 ns worst, slow | r19 / 072cb56 |
| Hold, both modes, three corners | 50 ps uncertainty | +0.015 ns worst (func mode, fast; `slack` hold items pass) | r19 / 072cb56 |
| MCLK skew, flops and SRAM clock pins | 0.6 ns (aim 0.5) | 0.633 ns (`make clock-report`, flow's extraction), over the limit; 0.654 ns on sign-off's slow parasitics (`runs/release_clock.txt`) | r19 / 072cb56 |
| MCLK insertion from the pad | 3.5 ns | 3.030 ns (`make clock-report`); 3.124 ns on sign-off's slow parasitics | r19 / 072cb56 |
| Hold buffers | under 8% of cell area | 0.74% (538 cells) | r19 / 072cb56 |
| Static IR drop, VDD | 3% | 3.98 mV, 0.33% (`ir` passes) | r19 / 072cb56 |
| Static IR drop, VSS | 3% | 4.7 mV, 0.39% (`ir` passes) | r19 / 072cb56 |
| Slew, load and fanout | the kit's and the SDC's limits | `electrical` passes, every pin within its slew, load and fanout limits at all three corners | r19 / 072cb56 |
| DRC with seal ring and fill, main decks | no marker | `drc` passes; front end and back end 0 counted markers; `Pad.fR` noted and not counted | r19 / 072cb56 |
| LVS | clean | `lvs` passes, 21 of 21 items | r19 / 072cb56 |
| Routing rules, opens and shorts | none | `routing` passes, 5 items | r19 / 072cb56 |
| Die area (goal) | at most 7.79e6 um2 | 7.7841e6 um2, die 2,790 um square, core 2,026.08 um | r19 / 072cb56 |
| Lanes in their strips, read registers at the pins | `make check-floorplan` | 4 lanes in their strips, read registers 27.7 to 44.8 um from their pins | r19 / 072cb56 |
| Accumulate loop | one cycle | one cycle in every lane (`make coef-latency`) | r19 / 072cb56 |
| Coefficient address to accumulator | at most 11 stages | 9 stages (`make coef-latency`) | r19 / 072cb56 |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | r19 / 072cb56 |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | r19 / 072cb56 |
| Coverage and mutants | the command's bars | 99.4% lines, 98.4% branches; mutants 26 of 30, control 20 of 20 | r19 / 072cb56 |
| Cell count | about 31,000 | 53,044 logic cells (1.7 times) | r19 / 072cb56 |
| Power, 192 kHz workload, typical | none set | 72.8 mW, 37.4 mW of it in the clock network | r19 / 072cb56 |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | `SIGNOFF PASS` (`runs/r19_signoff.txt`) | r19 / 072cb56 |

Of the specification's three exit criteria on this build: every target met with
extracted parasitics and the chip passing sign-off with seal ring and fill holds for
sign-off (`SIGNOFF PASS`) but not for the MCLK skew target; the clock report does not
hold (skew 0.654 ns and insertion 3.124 ns at slow on the sign-off parasitics,
`runs/release_clock.txt`; lane 3's and coefficient bank 3's SRAM clock pins arrive after
the flop mean); the sustained workload within 50,000 cycles and the bandwidth switch bit
for bit with the model hold (bench, run r19).

## What is closed and what is open

Closed: the specification, the interface, the integration notes and the review table;
the reference model with its tests; the full RTL at `LANES = 4`, frozen; the top-level
testbench with coverage and mutants; the floorplan by the data flow (lanes fenced into
their strips, read registers at their pins, the interpolator at the centre, every core
supply pad strapped to the ring, rows trimmed 3 um from the banks' sides), checked by
`make check-floorplan` on the placed and the final database; the ECO on the kit's
extraction (`flow/eco.tcl`), which closed the last setup endpoint and the pins over slew
and load; routing with no violation, open or short; DRC with seal ring and fill; LVS;
setup and hold in both modes at all three corners; the IR drop from all sixteen core
pads; the scan shift through all four chains of the final database; the hand-off views;
and `runs/signoff.csv`, written by the `--record` run r19. The sign-off command's
verdict on r19 is `SIGNOFF PASS` (`runs/r19_signoff.txt`).

Open:

* MCLK skew, `make clock-report`: 0.633 ns against 0.6 in r19 (0.414 in r14, before the
  ECO). The latest sink is a loop-filter flop at 3.030 ns and the earliest lane 1's
  SRAM clock pin at 2.226 ns. The ECO removes every signal wire, the clock nets' too, and
  routes from fresh guides. The next step is to keep the clock nets' wires through the
  ECO, or to balance the tree again after it; each needs one more build.
* Release 1.0 and its `signoff run --release` wait for a build on which the own checks
  pass too.

* A port that runs faster than the house aliases, because the prototype's cut-off
  follows the input rate. The specification states the limitation (review case C3), and
  a decimation stage is the planned fix.
* The cell count is 1.7 times the 31,000 of the estimate, almost all of it in the loop
  filter (see `doc/plan.rst`, Cell count and LANES).
* Mutants 0, 7, 9 and 13 survive. Each needs an input that the specification forbids or
  leaves undefined (`runs/m03_mutants.rst`).
* With Verilator's random start values (`+verilator+rand+reset+2`) the bench fails on
  seeds 2, 3, 4 and 7 (first symptom: the `ID` read returns 0); this was seen while
  writing the `context_ahead` vector and has not been investigated.
* Global placement's timing-driven repair stops on some nets (`RSZ-2008`, wire step
  options empty) whenever its input changes. The flow leaves the scan and test mode nets
  out of it (`flow/global_place_pre.tcl`), keeps the floorplan of run r14, and makes its
  later changes to the rows and tie cells after global placement (`runs/r15_eco.rst`).
  Placing without the timing-driven repair ended 0.8 ns short (run r15).
* The ECO (`flow/eco.tcl`) removes every signal wire and routes the chip again, because
  the detailed router could not reroute only the changed nets (660,000 violations in
  its first pass, and `DRT-1010` on its own wires into bank and pad pins). This adds
  about 25 minutes to a build.

RTL freeze is declared at commit `751886e` (`doc/plan.rst`, RTL freeze). No RTL change
was made since.

## Build and test

The tools are Verilator, Yosys, OpenROAD-flow-scripts, KLayout, Python 3 and the
`signoff` command, which is required. `PDK_ROOT` must point at the directory that holds
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

```sh
make test       # the checks that CI runs, 19 minutes on 15 cores (.ci/run at edca86f: 1,148 s)
make place      # synthesis, floorplan and placement in build/flow
make signoff    # the rest of the flow to the chip GDS, the whole sign-off run, own checks and views
```

`make test` runs the model tests and `signoff run signoff/akeley_asrc.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement, then, side by
side, the CI checks on the globally placed database (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), `signoff run
--early` on the placed database, the floorplan and scan check (`make check-floorplan`),
the coefficient-latency check and the four-state reset check, each own check also on
its bad input. Only `SIGNOFF PASS` from a whole `signoff run` is sign-off; no other
script stands in for it.

`make signoff` builds the clock tree and routes the chip. Before the filler cells,
`flow/eco.tcl` extracts the routed chip as sign-off does (the kit's rule set, 20 ohm a
cut on Via1 to Via4, capacitance times 1.12 at slow and 0.88 at fast), makes drivers
stronger where a pin would be over its slew or load limit on 25% more capacitance,
repairs setup by sizing and hold, and routes the chip again; its log gives the extracted
slack before the repair. The target then writes the flow's GDS, adds the seal ring and
fill (`scripts/gds_finish.py`), runs `signoff run signoff/akeley_asrc.toml` in both
modes (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), and then the project's checks
on the final database, each beside its bad input: `make top-layer` (no signal wire or via
above Metal5, the measure of the specification's signal layers now that the command's
`top_layer` bar is withdrawn), the kit's density deck, MCLK skew, insertion, SRAM lead
and hold-buffer share (`make clock-report`), utilization, coefficient latency, the
four-state reset check, the scan shift through every chain, the floorplan check, the
hand-off views and the release reports. In run r19 on 15 cores, with other jobs
beside it, synthesis to placement took 17 minutes, the tree 5, routing 82, the ECO 29,
the final report and GDS about 15, and the sign-off run 43 minutes (DRC and LVS
most of it, with the extra rules left out). The tree runs at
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
