#!/usr/bin/env python3
"""Scan shift through every chain of a placed or routed netlist, simulated in Verilator."""
import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist  # noqa: E402

RESULTS = "build/flow/results/ihp-sg13g2/akeley_asrc/base"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LIBERTY = [PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
           PLATFORM / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"]
SRAM_LIBERTY = PLATFORM / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
CHAINS = 4
PERIOD_NS = 40

# read_liberty leaves out the integrated clock gate, so it is written here.
CLOCK_GATE = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# Test mode with the shift enable on. Every other input is held, with the SPI
# chip select high.
TESTBENCH = """
module scan_shift_tb;
  logic mclk = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic [3:0] pattern [0:{length}];
  integer out;

  akeley_asrc dut (
    .mclk(mclk), .reset_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .in0_bclk(1'b0), .in0_lrclk(1'b0), .in0_sdata(1'b0),
    .in1_bclk(1'b0), .in1_lrclk(1'b0), .in1_sdata(1'b0),
    .in2_bclk(1'b0), .in2_lrclk(1'b0), .in2_sdata(1'b0),
    .in3_bclk(1'b0), .in3_lrclk(1'b0), .in3_sdata(1'b0),
    .house_bclk(1'b0), .house_lrclk(1'b0), .out_sdata(),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(), .spi_irq(),
    .lock(), .mute(1'b0));

  always #{half} mclk = ~mclk;

  // scan_in changes a quarter period after the rising edge, and scan_out is
  // strobed a quarter period before the next one.
  initial begin
    $readmemb("pattern.mem", pattern);
    out = $fopen("scan_out.txt", "w");
    for (int i = 0; i < {length}; i++) begin
      @(posedge mclk);
      #{quarter} scan_in = pattern[i];
      #{half} $fdisplay(out, "%b", scan_out);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL {command[0]} stopped with {result.returncode}, see {log}")


def driver(nets, instances, net):
    for name, pin in nets.get(net, []):
        master = instances[name][0]
        if pin in ("Q", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"):
            return name, master
    return None, None


def clock_inversion(nets, instances, net):
    """Inversions between pad_mclk and a clock pin in test mode, or None if the pin is not on mclk."""
    inverted = 0
    for _ in range(64):
        name, master = driver(nets, instances, net)
        if name == "pad_mclk":
            return inverted
        if master is None:
            return None
        pins = instances[name][1]
        if master.startswith("sg13g2_inv"):
            inverted ^= 1
            net = pins["A"]
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = pins["A"]
        elif master.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2"):
            net = pins["A1"]
        else:
            return None
    return None


def trace_chain(netlist, nets, chain):
    """Elements of one chain from scan_in to scan_out, as (name, kind, inversion)."""
    instances = netlist.instances
    net = instances[f"pad_scan_out_{chain}"][1]["c2p"]
    elements = []
    while True:
        name, master = driver(nets, instances, net)
        if name == f"pad_scan_in_{chain}":
            return list(reversed(elements)), None
        if master is None or len(elements) > 100000:
            return list(reversed(elements)), f"net {net} has no scan driver"
        pins = instances[name][1]
        if master.startswith("sg13g2_sdf"):
            elements.append((name, "flop", clock_inversion(nets, instances, pins["CLK"])))
            net = pins["SCD"]
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = pins["A"]
        elif master.startswith("sg13g2_dll"):
            elements.append((name, "latch", clock_inversion(nets, instances, pins["GATE_N"])))
            net = pins["D"]
        else:
            return list(reversed(elements)), f"{name} ({master}) drives the chain"


def shift_cycles(elements):
    """Cycles from a bit on scan_in to the same bit on scan_out, with mclk rising at whole cycles."""
    time = 0.25
    for name, kind, inversion in elements:
        if inversion is None:
            return None
        if kind == "flop":
            edge = 0.5 * inversion
            time = math.floor(time - edge) + 1 + edge
        else:
            # Transparent while its gate clock is low: from each falling edge of it
            opens = 0.5 * (1 - inversion)
            phase = (time - opens) % 1
            if phase >= 0.5:
                time += 1 - phase
    return math.ceil(time - 0.75)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/3_place.odb")
    parser.add_argument("--damage", help="Tcl sourced on the database before the netlist is written")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.odb).exists():
        sys.exit(f"FAIL no database {args.odb}")

    # Netlist from the placed database
    script = [f"read_db {Path(args.odb).resolve()}"]
    if args.damage:
        script.append(f"source {Path(args.damage).resolve()}")
    script.append(f"write_verilog {work}/netlist.v")
    (work / "write_netlist.tcl").write_text("\n".join(script) + "\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", "write_netlist.tcl"], work / "openroad.log", work)
    netlist = Netlist(work / "netlist.v")

    # Cell models from the kit's Liberty
    reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in LIBERTY)
    run(["yosys", "-q", "-p", f"{reads} read_liberty -lib {SRAM_LIBERTY}; write_verilog -noattr cells.v;"
         " write_verilog -noattr -blackboxes sram.v"], work / "yosys.log", work)
    models = (work / "cells.v").read_text() + (work / "sram.v").read_text() + CLOCK_GATE
    modelled = {line.split("(")[0].split()[1] for line in models.splitlines() if line.startswith("module ")}
    missing = {}
    for master, pins in netlist.instances.values():
        if master not in modelled:
            missing.setdefault(master, set()).update(pins)
    for master, pins in sorted(missing.items()):
        if pins - {"pad"}:
            sys.exit(f"FAIL no model for {master} with pins {sorted(pins)}")
        ports = ", ".join(f"input {pin}" for pin in sorted(pins))
        models += f"\nmodule {master} ({ports});\nendmodule\n"
    (work / "models.v").write_text(models)

    # Chains traced from each scan_out pad back to its scan_in pad
    nets = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                nets.setdefault(net, []).append((name, pin))
    failures = 0
    expected = []
    longest = 0
    for chain in range(CHAINS):
        elements, broken = trace_chain(netlist, nets, chain)
        flops = sum(kind == "flop" for _, kind, _ in elements)
        latches = len(elements) - flops
        falling = sum(kind == "flop" and inversion == 1 for _, kind, inversion in elements)
        cycles = None if broken else shift_cycles(elements)
        expected.append(cycles)
        longest = max(longest, len(elements))
        print(f"chain {chain}: {flops} flops ({falling} on the falling edge), {latches} lockup latches,"
              f" shift delay {cycles} cycles")
        if broken:
            print(f"FAIL chain {chain} does not reach scan_in[{chain}]: {broken}")
            failures += 1
        elif cycles is None:
            print(f"FAIL chain {chain} has a flop or latch whose clock does not come from mclk in test mode")
            failures += 1

    # Pattern of the longest chain plus 128 bits on every chain at once
    length = longest + 128
    generator = random.Random(2024)
    pattern = [[generator.randint(0, 1) for _ in range(length)] for _ in range(CHAINS)]
    (work / "pattern.mem").write_text(
        "".join("".join(str(pattern[chain][i]) for chain in reversed(range(CHAINS))) + "\n"
                for i in range(length)))
    testbench = TESTBENCH.replace("{length}", str(length)).replace("{half}", str(PERIOD_NS // 2))
    (work / "scan_shift_tb.sv").write_text(testbench.replace("{quarter}", str(PERIOD_NS // 4)))

    # Build and shift
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", str(args.threads), "--top-module", "scan_shift_tb", "-o", "scan_shift",
         "scan_shift_tb.sv", "models.v", "netlist.v"], work / "verilator.log", work)
    run([str(work / "obj_dir" / "scan_shift")], work / "simulation.log", work)
    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != length:
        sys.exit(f"FAIL {len(lines)} scan_out samples for {length} shift cycles")

    # Each chain's output against its own pattern, and the delay at which it matches if any
    for chain in range(CHAINS):
        seen = [int(line[CHAINS - 1 - chain]) if line[CHAINS - 1 - chain] in "01" else None for line in lines]
        delay = expected[chain]
        matches = [shift for shift in range(length - 64)
                   if all(seen[i] == pattern[chain][i - shift] for i in range(shift, length))]
        if delay is not None and delay in matches:
            print(f"PASS chain {chain}: {length - delay} bits out unchanged after {delay} cycles")
        else:
            found = f"matches at a delay of {matches}" if matches else "matches the pattern at no delay"
            print(f"FAIL chain {chain}: scan_out {found}, expected {delay}")
            failures += 1

    print(f"{'FAIL' if failures else 'PASS'} scan shift: {failures} chain failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
