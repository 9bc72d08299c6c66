# Akeley-ASRC

The Akeley-ASRC is a 16-channel jitter-attenuating asynchronous sample-rate converter for
studio and broadcast clocking, built in IHP SG13G2 at 115.2 MHz. It takes four TDM input
ports of four 24-bit channels at 44.1 to 192 kHz, tracks every input word clock against
the house word clock with a time-shared third-order loop filter (50 Hz while acquiring,
2 Hz once locked), and converts all 16 channels to the house rate with a 128-tap,
32-phase polyphase filter on four MAC lanes. Coefficients and the loop state are
loaded over SPI. The chip is one flat level, `akeley_asrc`, with eight 512x64 SRAMs in
a 64-pad ring with seal ring and fill.

![Routed layout, run r11: pad ring, the eight SRAMs in a pinwheel, loop filter in green, interpolator in light blue](runs/routed.png)

## Targets

Slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner, parasitics
extracted by `signoff run` unless noted. The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| MCLK setup, `func` | 8.680 ns, 0.26 ns uncertainty | +0.144 ns worst over both modes and three corners (`slack` passes) | r11 / ba32f82 |
| Scan shift, `shift` | 40 ns | met at every corner | r11 / ba32f82 |
| Hold, every mode and corner | 50 ps uncertainty | +0.030 ns worst (`slack` passes) | r11 / ba32f82 |
| MCLK skew, flops and SRAM clock pins | 0.6 ns | 0.570 ns (`make clock-report`, flow's extraction) | r11 / ba32f82 |
| MCLK insertion from the pad | 3.5 ns | 2.955 ns | r11 / ba32f82 |
| Hold buffers | under 8% of cell area | 0.35% (249 cells) | r11 / ba32f82 |
| Static IR drop | 3% per rail | `ir` passes; see Open for what it leaves out | r11 / ba32f82 |
| Accumulate loop | one cycle | one cycle in every lane (`make coef-latency`) | r06 synthesis / 751886e |
| Coefficient address to accumulator | at most 11 stages | 9 stages (`make coef-latency`) | r06 synthesis / 751886e |
| Workload, 16 channels at 192 kHz (`FIGURE cycles`) | 50,000 cycles | 39,168 cycles | m02 / 76a0502 |
| Bandwidth switch against the reference model | bit for bit | matches (bench run `bwswitch`) | m02 / 76a0502 |
| Cell count | about 31,000 | 52,709 logic cells (1.7 times) | r06 synthesis / 751886e |
| Sign-off with seal ring and fill | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 checks pass; `routing`, `drc` (time-out), `electrical` and `record` fail, each in `signoff/pending` (`runs/r11_signoff.txt`) | r11 / ba32f82 |

## What is closed and what is open

Closed: the specification, the interface and the review table; the reference model with
its tests; the full RTL at `LANES = 4`; the top-level testbench, whose 12 runs pass on the
RTL with 99.4% line and 98.4% branch coverage; the designed clock tree (trunk, clock gates
copied to their flops, register-tree delay, SRAM taps, `doc/plan.rst`, Clock tree);
routing with no violation and no open or short; timing in both modes at all three
corners; the chip GDS with the kit's seal ring and fill, which passes the kit's density
deck; and the project's own checks, each seen to fail on a bad input.

RTL freeze is declared at commit `751886e` (`doc/plan.rst`, RTL freeze). A later RTL
change needs a reason from a report, a review or a failing test.

Open (each sign-off miss has a row in `signoff/pending`):

* Load: three pins stay over their limit at the slow corner after the repair margins of
  run r11 (a repair buffer at 304.6 fF against 300, and lane 3's SRAM outputs at 68.4 fF
  against 64).
* DRC could not be judged in run r11: the kit's extra rule deck had not finished after
  180 minutes, and the check failed on the time-out. The other decks finished.
* `record`: `runs/signoff.csv` is not written, since the recording run needs a whole
  `drc` check.
* `make scan-shift` stops on the final database (a lockup latch's `GATE_N` is not found
  after the tree); it passes on the placed database in CI.
* DRC markers: the decks found `NW.b1` between the last cell of each row and the NWell of the
  turned east and west banks, 1.6 um apart (run r09). The rows need a cut of about 2 um
  along those banks' long edges, which is a floorplan change.
* `routing:top_layer` is a `tool:` row. The check counts the 40 signal ports, whose pins
  the kit's pad cells put on the TopMetal2 bond pads, as nets above Metal5, while no
  signal wire lies above Metal5 (the check's own wire lengths on TopMetal1 and TopMetal2
  are 0). `make top-layer` stands in for it.
* The power grid meets the I/O ring only through straps on the east and west sides; the
  north and south supply pads feed the core through the pad cells' own rails, which the
  `ir` check does not model.
* A port that runs faster than the house aliases, because the prototype's cut-off
  follows the input rate. The specification states the limitation, and a decimation
  stage is the planned fix.
* The cell count is 1.7 times the 31,000 of the estimate, almost all of it in the loop
  filter (see `doc/plan.rst`, Cell count and LANES).
* The lanes have no placement strips along their sample banks: lanes 2 and 3 sit 300 to
  700 um from their banks (run r06).
* Four mutants survive that no legal test reaches, and one in control logic
  (`runs/m01_mutants.rst`).
* Clock-pin slew is not limited in the SDC, so no own check of it runs; the sign-off
  `clocks` check judges it at the typical corner.

The die is 2,790 um square and the core 2,026 um square (51.6% utilization at the
floorplan from the r06 synthesis, 52% aimed).

## Build and test

The tools are Verilator, Yosys, OpenROAD-flow-scripts, KLayout, Python 3 and the
`signoff` command, which is required. `PDK_ROOT` must point at the directory that holds
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

```sh
make test       # the checks that CI runs, about 30 minutes
make place      # synthesis, floorplan and placement in build/flow
make signoff    # the rest of the flow to the chip GDS, then the whole sign-off run and own checks
```

`make test` runs the model tests, `signoff run signoff/akeley_asrc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its CI checks on the
globally placed database (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed database, the
floorplan and scan check, the coefficient-latency check and the four-state reset check,
each own check also on its bad input. Only `SIGNOFF PASS` from a whole `signoff run` is
sign-off; no other script stands in for it.

`make signoff` builds the clock tree, routes, writes the flow's GDS and adds the seal ring
and fill (`scripts/gds_finish.py`), runs `signoff run signoff/akeley_asrc.toml` in both
modes, and then the project's checks on the final database: the kit's density deck,
MCLK skew, insertion, SRAM lead and hold-buffer share (`make clock-report`),
utilization, coefficient latency, the four-state reset check, the scan shift through
every chain and `make top-layer`, each beside its bad input. It takes about three hours
on 15 cores, most of it in the sign-off decks. The tree runs at 8 threads and routing at
12 (`ROUTE_CORES`), since a run repeats exactly only at a fixed thread count.

Build outputs go to `build/`, which is never committed.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `asrc_pkg` |
| `tb/` | self-checking top-level testbench and its SRAM model |
| `model/` | reference model, prototype and vector generators |
| `tests/model/` | model tests |
| `tests/cases/` | test inputs written by the project (vectors, coefficient images) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `.ci/run` | continuous integration entry point |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and records |
| `doc/` | specification (`plan.rst`), interface, design review |
