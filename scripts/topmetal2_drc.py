#!/usr/bin/env python3
"""The kit's TopMetal2 rules, recommended ones included, on a whole GDS in flat mode.

Runs the kit's run_drc.py with the topmetal2 table only (TM2.a, TM2.b and the
recommended TM2.bR: 5 um of space beside a line wider than 5 um over a
parallel run of more than 50 um). The sign-off run's deck checks distances on
tiles of the die; this run takes the die whole, so a parallel run is judged
over its full length.

The kit's TM2.bR is a two-layer separation check between all TopMetal2 and
its wide part, with KLayout's default shielding. Where both lines are wide,
each one's edge lies in both layers and shields the other, so two wide lines
too close are not reported (KLayout 0.30). The same rule is therefore also
run here without shielding, on the same layers (TopMetal2 drawing, 134/0,
less the inductor marker, 27/0), keeping only pairs whose gap holds no
TopMetal2; its markers are reported as 'TM2.bR unshielded'.

Prints PASS, or one FAIL line for each broken rule with its count and first
markers, and exits 1. A run that stops early, or a report that can't be read
or is not about the top cell, fails too.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

TABLE = "topmetal2"
RULES = ("TM2.a", "TM2.b", "TM2.bR")
TOPMETAL2, INDUCTOR = (134, 0), (27, 0)
WIDE_UM, SPACE_UM, RUN_UM = 5.0, 5.0, 50.0  # the kit's TM2_bR_w, TM2_bR and TM2_bR_cr


def unshielded_wide_space(gds, top):
    """TM2.bR without shielding: edge pairs between TopMetal2 and its part wider than
    WIDE_UM, under SPACE_UM apart over a projection of more than RUN_UM, whose gap
    is not TopMetal2 itself. A pair found from both sides counts once."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(top):
        fail(f"{gds} has no cell {top}")
    cell = layout.cell(top)
    def region(spec):
        index = layout.find_layer(*spec)
        return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
    metal = (region(TOPMETAL2) - region(INDUCTOR)).merged()
    if metal.is_empty():
        fail(f"{gds} has no TopMetal2 in {top}")
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE_UM / layout.dbu), False, db.Region.Euclidian, None,
                                   round(RUN_UM / layout.dbu) + 1, None, False)
    markers = {}
    for pair in pairs.each():
        gap = db.Region(pair.polygon(0)) - metal
        if gap.is_empty():
            continue
        key = tuple(sorted((tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)))) for edge in (pair.first, pair.second))))
        markers.setdefault(key, pair.to_dtype(layout.dbu))
    return [str(pair) for pair in markers.values()]


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the kit's reports")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"no GDS at {gds}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    runner = Path(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not runner.is_file():
        fail(f"no kit DRC runner at {runner}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.lyrdb"):
        stale.unlink()
    output = work / "topmetal2.out"

    command = [os.environ.get("PYTHON_EXE", sys.executable), str(runner), f"--path={gds}", f"--topcell={args.top}",
               f"--table={TABLE}", "--run_mode=flat", f"--run_dir={work}"]
    print(shlex.join(command), flush=True)
    start = time.time()
    with open(output, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = output.read_text(errors="replace")
    print(f"{TABLE} table: {(time.time() - start) / 60:.1f} min, run_drc.py status {status}")
    if "RECOMMENDED enabled: true" not in text and not any("RECOMMENDED enabled: true" in log.read_text(errors="replace")
                                                          for log in work.glob("*.log")):
        fail(f"the kit's deck did not report its recommended rules as enabled; see {output}")

    reports = sorted(work.glob(f"*_{TABLE}.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one {TABLE} report in {work}, found {len(reports)}; see {output}")
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {reports[0]}: {error}")
    if root.findtext("top-cell") != args.top:
        fail(f"{reports[0]} is no report on {args.top}")
    categories = {item.findtext("name", "").strip("'\"") for item in root.iterfind("categories/category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report has no category for {', '.join(missing)}; see {output}")

    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        shape = " ".join(value.text or "" for value in item.iterfind("values/value"))
        found.setdefault(rule, []).append(re.sub(r"\s+", " ", shape).strip())
    unshielded = unshielded_wide_space(gds, args.top)
    if unshielded:
        found["TM2.bR unshielded"] = unshielded
    for rule, markers in sorted(found.items()):
        print(f"FAIL {rule}: {len(markers)} markers, first {'; '.join(markers[:3])}")
    if found:
        sys.exit(1)
    if status != 0:
        fail(f"run_drc.py ended with status {status}; see {output}")
    print(f"PASS {TABLE} rules of {gds.name} ({', '.join(RULES)}, TM2.bR unshielded): no marker")


if __name__ == "__main__":
    main()
