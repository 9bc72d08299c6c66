# Akeley-ASRC

The Akeley-ASRC is a 16-channel jitter-attenuating asynchronous sample-rate converter for
studio and broadcast clocking, built in IHP SG13G2 at 115.2 MHz. It takes four TDM input
ports of four 24-bit channels at 44.1 to 192 kHz, tracks every input word clock against
the house word clock with a time-shared third-order loop filter (50 Hz while acquiring,
2 Hz once locked), and converts all 16 channels to the house rate with a 128-tap,
32-phase polyphase filter on four MAC lanes. Coefficients and the loop state are
loaded over SPI. The chip is one flat level, `akeley_asrc`, with eight 512x64 SRAMs in
a 64-pad ring with seal ring and fill.

![Routed layout, run r14: lanes 0 to 3 (red, orange, gold, purple) in strips along their sample banks S0 to S3, the interpolator (blue) at the centre, loop filter green, scheduler pink, output buffer cyan, other logic grey](runs/routed.png)

**Status: not signed off.** Run r14, one `make signoff` from a clean checkout, ended `SIGNOFF FAIL`: 25 checks
passed, lvs, ir, routing and hold among them, and `drc`, `slack` and `electrical` failed,
each listed with its figure and cause in `signoff/pending`. Release 1.0 has not been made,
since its run must have nothing open.

## Targets

Run r14 is the whole `make signoff SIGNOFF_ARGS=--record` of commit b402e74 on a clean
checkout with an empty build folder (its synthesis, floorplan and placement were built
at c1fd730, whose inputs to those stages are the same). Slow corner (1.08 V, 125 C) with
5% OCV, hold also at the fast corner, parasitics extracted by `signoff run` unless noted.
The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | -0.055 ns at one endpoint of 17,216 (loop filter), slow; +3.277 typical, +4.082 fast (`slack` fails) | r14 / b402e74 |
| Scan shift, `shift` | 40 ns | +1.436 ns worst, slow | r14 / b402e74 |
| Hold, both modes, three corners | 50 ps uncertainty | +0.066 ns worst, fast (`slack` hold items pass) | r14 / b402e74 |
| MCLK skew, flops and SRAM clock pins | 0.6 ns (aim 0.5) | 0.414 ns (`make clock-report`, flow's extraction); 0.440 ns on sign-off's slow parasitics (`runs/release_clock.txt`) | r14 / b402e74 |
| MCLK insertion from the pad | 3.5 ns | 2.939 ns (`make clock-report`); 3.025 ns on sign-off's slow parasitics | r14 / b402e74 |
| Hold buffers | under 8% of cell area | 0.63% (459 cells) | r14 / b402e74 |
| Static IR drop, VDD | 3% | 4.12 mV, 0.34%, from all 16 core pads (`ir` passes) | r14 / b402e74 |
| Static IR drop, VSS | 3% | 4.72 mV, 0.39% (`ir` passes) | r14 / b402e74 |
| Slew, load and fanout | the kit's and the SDC's limits | 5 pins over slew at slow, 4 at typical, 6 at fast, 1 over load (`electrical` fails) | r14 / b402e74 |
| DRC with seal ring and fill, main decks | no marker | `NW.b1` 416 (`drc` fails); front end 0; `Pad.fR` 854, noted and not counted | r14 / b402e74 |
| LVS | clean | `lvs` passes, 21 of 21 items | r14 / b402e74 |
| Die area (goal) | at most 7.79e6 um2 | 7.7841e6 um2, die 2,790 um square, core 2,026.08 um | r14 / b402e74 |
| Lanes in their strips, read registers at the pins | `make check-floorplan` | every lane in its strip, read registers 27.8 to 44.3 um from their pins | r14 / b402e74 |
| Accumulate loop | one cycle | one cycle in every lane (`make coef-latency`) | r14 / b402e74 |
| Coefficient address to accumulator | at most 11 stages | 9 stages (`make coef-latency`) | r14 / b402e74 |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | r14 / b402e74 |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | r14 / b402e74 |
| Coverage and mutants | the command's bars | 99.4% lines, 98.4% branches; mutants 26 of 30, control 20 of 20 | r14 / b402e74 |
| Cell count | about 31,000 | 53,044 logic cells (1.7 times) | r14 / b402e74 |
| Power, 192 kHz workload, typical | none set | 73.8 mW, 38.2 mW of it in the clock network | r14 / b402e74 |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | `SIGNOFF FAIL` (`runs/r14_signoff.txt`) | r14 / b402e74 |

The `lock` check printed N/A in run r14, because its clean checkout lay outside the
workspace that holds the specification's lock; `signoff lock` passes in the workspace.

Of the specification's three exit criteria on this build: every target met with extracted parasitics and the chip
passing sign-off with seal ring and fill does not hold (setup misses by 0.055 ns, and
`drc` and `electrical` fail); the clock report holds (skew 0.440 ns and insertion
3.025 ns at slow on the sign-off parasitics, `runs/release_clock.txt`, with every SRAM
clock pin 0.10 to 0.16 ns ahead of the flop mean); the sustained workload within
50,000 cycles and the bandwidth switch bit for bit with the model hold (bench, run r14).

## What is closed and what is open

Closed: the specification, the interface, the integration notes and the review table;
the reference model with its tests; the full RTL at `LANES = 4`, frozen; the top-level
testbench with coverage and mutants; the floorplan by the data flow (lanes fenced into
their strips, read registers at their pins, the interpolator at the centre, every core
supply pad strapped to the ring), checked by `make check-floorplan` on the placed and
the final database; the designed clock tree at 0.414 ns of skew; routing with no router
violation, open or short; LVS; hold in both modes at all three corners; the IR drop from
all sixteen core pads; the chip GDS with the kit's seal ring and fill, which passes the
density deck; the scan shift through all four chains of the final database; the
hand-off views; and `runs/signoff.csv`, written by the `--record` run r14.

Open (each sign-off miss has a row in `signoff/pending`):

* `drc`: `NW.b1` 416 times, 1.635 um between a row's first cell and a turned bank's pin
  edge. The rows were cut 2 um short, and a bank's NWell lies 0.225 um inside its outline
  while a cell's reaches 0.14 um past its edge, so 2.165 um is needed. A 3 um cut was
  tried after r14, and with it global placement stopped in CI on `RSZ-2008`; it was
  taken back, and the rows stay at 2 um until that fault is avoided.
* `slack`: setup -0.055 ns at one loop-filter endpoint (`u_loop.position_step[1]` to
  `u_loop.sel_t[19]`). The loop filter has no region and spreads over the northwest
  quarter of the core (`runs/routed.png`). A fence for it stopped in global placement's
  timing-driven repair (`RSZ-2008`), the fault that the scan enable net met too.
* `electrical`: lane 2's SRAM `A_DIN[39]` at 0.700 ns of slew against 0.595, from a
  `buf_1` 266 um away; coefficient banks 1 and 3's tied BIST pins at up to 0.571 ns
  against 0.476 at typical, since their tie cells, named after the bank, are held in the
  interpolator's fence; `u_coef.bank_out_q[73]` at 308.5 fF against 300. Leaving tie
  cells out of the fences changed the placement enough to meet `RSZ-2008` too, so it was
  taken back with the row cut.
* Release 1.0 and its `signoff run --release` wait for a run with nothing open.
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
  options empty). The flow leaves the scan and test mode nets out of it
  (`flow/global_place_pre.tcl`).

RTL freeze is declared at commit `751886e` (`doc/plan.rst`, RTL freeze). No RTL change
was made since.

## Build and test

The tools are Verilator, Yosys, OpenROAD-flow-scripts, KLayout, Python 3 and the
`signoff` command, which is required. `PDK_ROOT` must point at the directory that holds
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

```sh
make test       # the checks that CI runs, 19.5 minutes on 15 cores (.ci/run at 9dcd9b5)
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

`make signoff` builds the clock tree, routes, writes the flow's GDS and adds the seal ring
and fill (`scripts/gds_finish.py`), runs `signoff run signoff/akeley_asrc.toml` in both
modes (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), and then the project's checks
on the final database, each beside its bad input: `make top-layer` (no signal wire or via
above Metal5, the measure of the specification's signal layers now that the command's
`top_layer` bar is withdrawn), the kit's density deck, MCLK skew, insertion, SRAM lead
and hold-buffer share (`make clock-report`), utilization, coefficient latency, the
four-state reset check, the scan shift through every chain, the floorplan check, the
hand-off views and the release reports. In run r14 on 15 cores, synthesis to placement took 16 minutes, the
tree, routing and GDS 73 minutes and the sign-off run 46 minutes (DRC and LVS about 35
of them, with the extra rules left out). The tree runs at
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
