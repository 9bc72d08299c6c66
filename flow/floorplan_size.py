#!/usr/bin/env python3
"""Core and die for flow/config.mk: the outline frozen with the RTL, held to the synthesized area."""
import math
import os
import re
import sys

UTILIZATION = 0.52

# Outline frozen with the RTL (core side from the r06 synthesis at 52%)
FROZEN_SIDE = 2026.08
MAX_UTILIZATION = 0.55
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_WIDTH, SRAM_HEIGHT = 784.48, 191.34

# Two banks, the gap between them and the next side's bank take one side of
# the core, with a gap at the corner too. Each gap must stay wide enough for
# the channel's wiring.
MIN_GAP = 40.0

# Ring from the die edge inwards: seal ring offset, bond pad, pad cell, and the
# space for the core supply ring.
SEAL, BOND, PAD, RING = 70.0, 70.0, 180.0, 60.0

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

    needed = snap(max(math.sqrt((logic + macros) / UTILIZATION), 2 * SRAM_WIDTH + SRAM_HEIGHT + 2 * MIN_GAP), SIDE_STEP)
    side = FROZEN_SIDE
    utilization = (logic + macros) / side ** 2
    if utilization > MAX_UTILIZATION:
        sys.exit(f"FAIL the netlist needs a {needed} um core at 52%: "
                 f"{100 * utilization:.1f}% of the frozen {side} um core")

    margin = SEAL + BOND + PAD + RING
    core_x = snap(margin, SITE_X)
    core_y = snap(margin, ROW)
    die = snap(max(core_x, core_y) * 2 + side, 1.0)

    print(f"# logic {logic:.0f} um2, macros {macros:.0f} um2, "
          f"utilization {100 * utilization:.1f}% in the frozen {side} um core ({needed} um at 52%)")
    print(f"export DIE_AREA = 0 0 {die} {die}")
    print(f"export CORE_AREA = {core_x} {core_y} {round(core_x + side, 3)} {round(core_y + side, 3)}")


if __name__ == "__main__":
    main()
