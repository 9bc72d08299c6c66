#!/usr/bin/env python3
"""Clock and timing excerpts for the release, from a final database and its sign-off run."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
BANNER = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program", "[INFO ORD-0030]")

# Rows of the board timing table in doc/interface.rst
ROWS = {
    "input": "inN_sdata, inN_lrclk, house_lrclk",
    "output": "out_sdata",
    "spi_in": "spi_mosi, spi_cs_n",
    "miso": "spi_miso",
    "async": "reset_n, mute, word clocks into the phase detectors",
    "status": "lock, spi_irq",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def openroad(script, env, threads=1):
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "-threads", str(threads), script]
    result = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith(BANNER) and not line.startswith("[WARNING STA-1212]")]
    return result.returncode, lines, result.stderr


def figure(value):
    return "--" if value is None else f"{value:+.3f}"


def worst_paths(report):
    """The worst path in an OpenSTA report: slack, group, start and end pins."""
    worst = None
    start = group = last_pin = ""
    end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            end = None
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        elif "data arrival time" in line and end is None:
            end = last_pin
        elif "slack (" in line:
            slack = float(line.split()[0])
            if worst is None or slack < worst[0]:
                worst = (slack, group, start, end)
        match = re.search(r"[v^] (\S+) \(\S+\)$", line)
        if match:
            last_pin = match.group(1)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--build", required=True, help="build folder, for the header")
    parser.add_argument("--layout", required=True, help="the run that made the layout, for the header")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock-out", required=True)
    parser.add_argument("--timing-out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    odb = Path(args.odb)
    report_path = signoff / "report.json"
    if not odb.is_file() or not report_path.is_file():
        print(f"FAIL no database {odb} or no sign-off report {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    odb_hash = sha256(odb)
    if odb_hash not in report.get("inputs", {}).values():
        print(f"FAIL sign-off run {signoff} did not read {odb}")
        return 1

    # Header: which run, and whether it is the release
    run = signoff.name
    verdict = report.get("verdict", "?")
    if report.get("release"):
        status = f"Release run {run}"
    else:
        status = f"Run {run}, a review copy and not the release"
    header = [
        f"{status} on layout {args.layout}: database {args.build} (6_final.odb, sha256 {odb_hash[:12]}),",
        f"sign-off run {signoff} with verdict SIGNOFF {verdict}. Written by make release-reports.",
        "",
    ]

    # Sessions: the project's clock report and the port groups, at slow and fast
    libs = {"slow_1p08V_125C": args.slow_libs, "fast_1p32V_m40C": args.fast_libs}
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, corner_libs in libs.items():
            spef = str(signoff / "parasitics" / f"{corner}.spef")
            env = {"ODB": str(odb), "SPEF": spef, "LIBS": corner_libs, "PLATFORM_DIR": args.platform}
            jobs["clock", corner] = pool.submit(openroad, "scripts/clock_report.tcl", env)
            jobs["ports", corner] = pool.submit(openroad, "scripts/port_slack.tcl", env)
    results = {key: job.result() for key, job in jobs.items()}
    failures = 0

    # Clock report
    text = header + ["MCLK tree from the pad, the project's clock report (scripts/clock_report.tcl) on the",
                     "sign-off run's parasitics of each corner.", ""]
    for corner in libs:
        status_code, lines, stderr = results["clock", corner]
        text.append(corner)
        text += [f"  {line}" for line in lines if line.strip()]
        if not any(line.startswith(("PASS", "FAIL")) for line in lines):
            text.append(f"  FAIL the clock report did not finish (exit {status_code}): {stderr.strip()[-300:]}")
            failures += 1
        text.append("")
    Path(args.clock_out).write_text("\n".join(text))

    # Worst paths from the sign-off run's own reports
    text = header + ["Worst paths of each mode and corner, from the sign-off run's timing reports (ns).", ""]
    text.append(f"{'mode':<6} {'corner':<16} {'check':<6} {'slack':>8}  {'group':<13} path")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = signoff / "timing" / mode / corner / f"{check}.rpt"
                worst = worst_paths(path) if path.is_file() else None
                if worst is None:
                    text.append(f"{mode:<6} {corner:<16} {check:<6} FAIL no report {path}")
                    failures += 1
                    continue
                slack, group, start, end = worst
                text.append(f"{mode:<6} {corner:<16} {check:<6} {slack:>+8.3f}  {group:<13} {start} -> {end}")
    text.append("")

    # Port groups against their board budgets
    text += ["Port groups against their board budgets, func mode, sign-off parasitics (slack in ns).",
             "The budgets are the SDC's input and output delays, and -- marks a check that the",
             "SDC cuts (hold on the asynchronous inputs).", ""]
    groups = {}
    for corner in libs:
        status_code, lines, stderr = results["ports", corner]
        figures = [line.split("\t") for line in lines if line.startswith(("GROUP\t", "WORST\t"))]
        worst = [row for row in figures if row[0] == "WORST"]
        if status_code or not worst:
            text.append(f"FAIL port session at {corner} (exit {status_code}): {stderr.strip()[-300:]}")
            failures += 1
            continue
        setup, hold = float(worst[0][1]), float(worst[0][2])
        reported = report.get("figures", {})
        expected = (reported.get(f"setup_slack_func_{corner}_ns"), reported.get(f"hold_slack_func_{corner}_ns"))
        if None in expected or abs(setup - expected[0]) > 5e-4 or abs(hold - expected[1]) > 5e-4:
            text.append(f"FAIL at {corner} this session's worst setup {setup:+.4f} and hold {hold:+.4f} "
                        f"differ from the sign-off run's {expected}")
            failures += 1
        for row in figures:
            if row[0] != "GROUP":
                continue
            _, kind, name, budget, side, *rest = row
            slack = None if rest[0] == "none" else float(rest[0])
            entry = groups.setdefault(name, {"row": kind, "budget": budget})
            entry[side, corner] = (slack, " -> ".join(rest[1:]))

    columns = [("max", "slow_1p08V_125C"), ("max", "fast_1p32V_m40C"), ("min", "slow_1p08V_125C"), ("min", "fast_1p32V_m40C")]
    text.append(f"{'group':<12} {'budget':<48} {'setup slow':>10} {'setup fast':>10} {'hold slow':>10} {'hold fast':>10}")
    for name, entry in groups.items():
        values = [figure(entry.get(column, (None, ""))[0]) for column in columns]
        text.append(f"{name:<12} {entry['budget']:<48} " + " ".join(f"{value:>10}" for value in values))
    text.append("")

    # Rows as in the board timing table: the worst over groups and corners
    text += ["Board timing rows (doc/interface.rst, Board timing): worst over the row's groups and both corners.", ""]
    for kind, label in ROWS.items():
        text.append(label)
        for side, check in (("max", "setup"), ("min", "hold")):
            found = [(entry[side, corner][0], corner, entry[side, corner][1])
                     for entry in groups.values() if entry["row"] == kind
                     for corner in libs if (side, corner) in entry and entry[side, corner][0] is not None]
            if found:
                slack, corner, path = min(found)
                text.append(f"    {check:<5} {slack:>+8.3f}  {corner.split('_')[0]:<4}  {path}")
            else:
                text.append(f"    {check:<5} {'--':>8}")
    text.append("")
    Path(args.timing_out).write_text("\n".join(text))

    print(f"wrote {args.clock_out} and {args.timing_out}")
    if failures:
        print(f"FAIL {failures} parts of the release reports")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
