#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist in which a flop behind one output pad has no reset.

Usage: xcheck_unreset_output.py NETLIST OUTPUT PAD [STAGES]

STAGES counts flops back from the pad along their D inputs (1, the pad's own register,
by default), so that the flop chosen holds its unknown start value.
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import Netlist  # noqa: E402

source, output, pad = sys.argv[1:4]
stages = int(sys.argv[4]) if len(sys.argv) > 4 else 1
netlist = Netlist(source)
drivers = {}
for name, (master, pins) in netlist.instances.items():
    for pin in ("Q", "X", "Y"):
        if isinstance(pins.get(pin), str):
            drivers[pins[pin]] = name

# Back from the pad through buffers and inverters to the flop, stage by stage
net = netlist.instances[pad][1]["c2p"]
for stage in range(stages):
    while True:
        name = drivers[net]
        master, pins = netlist.instances[name]
        if "RESET_B" in pins:
            break
        net = pins["A"]
    net = pins["D"]

text = open(source).read()
cell = re.search(r"\n  \w+ \\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
reset = re.search(r"\.RESET_B\([^)]*\)", cell.group(0)).group(0)
text = text.replace(cell.group(0), cell.group(0).replace(reset, ".RESET_B(1'h1)"), 1)
open(output, "w").write(text)
print(f"{name} ({master}), {stages} flop(s) back from {pad}, has no reset now")
