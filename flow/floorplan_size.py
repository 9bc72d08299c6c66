#!/usr/bin/env python3
"""Core and die for flow/config.mk: the die frozen with the RTL, the core the square nearest 52% inside it."""
import math
import os
import re
import sys

UTILIZATION = 0.52
# The project's utilization check (scripts/utilization.tcl) allows 2 points.
TOLERANCE = 0.02

# Die frozen with the RTL (from the r06 synthesis at 52%); the specification's
# die-area goal (at most 7.79e6 um2) holds it.
FROZEN_DIE = 2790.0
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_WIDTH, SRAM_HEIGHT = 784.48, 191.34

# Two banks, the gap between them and the next side's bank take one side of
# the core, with a gap at the corner too. Each gap must stay wide enough for
# the channel's wiring.
MIN_GAP = 40.0

# Ring from the die edge inwards: seal ring offset, bond pad, pad cell, and the
# least space for the core supply ring: its 8 um offset from the core and two
# 10 um sides 3 um apart (flow/pdn.tcl), 31 um, and 10 um clear of the pad cells.
SEAL, BOND, PAD, RING = 70.0, 70.0, 180.0, 41.0

# A square core needs a side on both the 0.48 um site grid and the 3.78 um rows.
SITE_X, ROW = 0.48, 3.78
SIDE_STEP = 30.24
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def cell_counts(path):
    counts = {}
    for line in open(path):
        found = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if found:
            counts[found.group(2)] = int(found.group(1))
    return counts


def snap(value, step, up=True):
    steps = value / step
    return round((math.ceil(steps - 1e-9) if up else round(steps)) * step, 3)


def main():
    counts = cell_counts(sys.argv[1])
    areas = liberty_areas(LIBERTY)

    # Logic without pads and the buffers that the floorplan removes, and with
    # every flip-flop at its scan twin's area
    logic = 0.0
    for cell, count in counts.items():
        if cell.startswith(("sg13g2_IOPad", "RM_")) or re.match(r"sg13g2_buf_\d+$", cell):
            continue
        scan_twin = "sg13g2_s" + cell[len("sg13g2_"):]
        area = areas.get(scan_twin, areas[cell]) if cell.startswith("sg13g2_df") else areas[cell]
        logic += count * area
    macros = counts.get(SRAM, 0) * SRAM_WIDTH * SRAM_HEIGHT

    # The core is the square side on the sites' and rows' common step that
    # comes nearest 52% and leaves the ring its space inside the frozen die.
    # Tie cells are not in the count: the floorplan adds one a constant pin,
    # about 0.7 points in release 1.1.
    largest = FROZEN_DIE - 2 * (SEAL + BOND + PAD + RING)
    floor = max(2 * SRAM_WIDTH + SRAM_HEIGHT + 2 * MIN_GAP, math.sqrt((logic + macros) / (UTILIZATION + TOLERANCE)))
    sides = [step * SIDE_STEP for step in range(int(floor // SIDE_STEP), int(largest // SIDE_STEP) + 1)]
    sides = [round(side, 3) for side in sides if floor <= side <= largest]
    if not sides:
        sys.exit(f"FAIL no core side on the {SIDE_STEP} um step between {floor:.2f} um "
                 f"({100 * (UTILIZATION + TOLERANCE):.0f}%) and {largest:.2f} um (the ring's space in the {FROZEN_DIE} um die)")
    side = min(sides, key=lambda side: abs((logic + macros) / side ** 2 - UTILIZATION))
    utilization = (logic + macros) / side ** 2

    margin = (FROZEN_DIE - side) / 2
    core_x = snap(margin, SITE_X, up=False)
    core_y = snap(margin, ROW, up=False)
    die = FROZEN_DIE

    print(f"# logic {logic:.0f} um2, macros {macros:.0f} um2, utilization {100 * utilization:.1f}% "
          f"in a {side} um core ({math.sqrt((logic + macros) / UTILIZATION):.2f} um at 52%, "
          f"at most {largest:.2f} um in the {die} um die)")
    print(f"export DIE_AREA = 0 0 {die} {die}")
    print(f"export CORE_AREA = {core_x} {core_y} {round(core_x + side, 3)} {round(core_y + side, 3)}")

if __name__ == "__main__":
    main()
