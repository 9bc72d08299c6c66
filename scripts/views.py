#!/usr/bin/env python3
"""Hand-off views: take the GDS and the sign-off run's parasitics, then check every view."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Each view with the bytes it must end on, so that a cut-off file fails as well
# as a missing or empty one. Trailing blanks and zeros are dropped first, which
# also takes the last byte of the GDS's ENDLIB record (00 04 04 00).
VIEWS = {
    "akeley_asrc.gds": b"\x00\x04\x04",
    "akeley_asrc.lef": b"END LIBRARY",
    "akeley_asrc.v": b"endmodule",
    "akeley_asrc_pg.v": b"endmodule",
    "akeley_asrc_func.sdc": b"",
    "akeley_asrc_shift.sdc": b"",
    "akeley_asrc_slow_1p08V_125C.lib": b"}",
    "akeley_asrc_fast_1p32V_m40C.lib": b"}",
    "akeley_asrc_pads.rst": b"=====",
}
VIEWS.update({f"akeley_asrc_{corner}.spef": b"*END" for corner in CORNERS})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    print(f"FAIL {text}")
    return 1


def collect(args):
    odb = Path(args.odb)
    gds = Path(args.gds)
    signoff = Path(args.signoff)
    out = Path(args.out)
    if not odb.is_file():
        return fail(f"no database {odb}")
    if not gds.is_file():
        return fail(f"no chip GDS {gds}")
    report_path = signoff / "report.json"
    if not report_path.is_file():
        return fail(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())

    # The parasitics must be of this layout: the sign-off run lists every
    # input it read with its hash.
    read = set(report.get("inputs", {}).values())
    odb_hash = sha256(odb)
    gds_hash = sha256(gds)
    if odb_hash not in read:
        return fail(f"sign-off run {signoff} did not read {odb} (sha256 {odb_hash[:12]}); give SIGNOFF_OUT the run that did")
    if gds_hash not in read:
        return fail(f"sign-off run {signoff} did not read {gds} (sha256 {gds_hash[:12]})")

    out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(gds, out / "akeley_asrc.gds")
    for corner in CORNERS:
        spef = signoff / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            return fail(f"no parasitics {spef}")
        shutil.copyfile(spef, out / f"akeley_asrc_{corner}.spef")

    verdict = report.get("verdict", "?")
    release = "a release run" if report.get("release") else "not a release run"
    source = [
        f"database  {odb}  sha256 {odb_hash}",
        f"gds       {gds}  sha256 {gds_hash}",
        f"sign-off  {signoff}  verdict {verdict}, {release}",
    ]
    (out / "source.txt").write_text("\n".join(source) + "\n")
    print("\n".join(source))
    return 0


def check(args):
    out = Path(args.out)
    failures = 0
    rows = []
    for name, ending in VIEWS.items():
        path = out / name
        if not path.is_file():
            failures += fail(f"{name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            failures += fail(f"{name} is empty")
            continue
        with open(path, "rb") as stream:
            stream.seek(max(0, size - 4096))
            tail = stream.read().rstrip(b"\x00 \t\r\n")
        if ending and not tail.endswith(ending):
            failures += fail(f"{name} is cut off (does not end with {ending!r})")
            continue
        rows.append((name, size, sha256(path) if args.manifest else ""))

    for name, size, digest in rows:
        print(f"{size:>12,}  {name}")
    if args.manifest and not failures:
        lines = [f"{size:>12}  {digest}  {name}" for name, size, digest in rows]
        (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    if failures:
        print(f"FAIL {failures} of {len(VIEWS)} views in {out}")
        return 1
    print(f"PASS {len(VIEWS)} views in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    taking = steps.add_parser("collect")
    taking.add_argument("--odb", required=True)
    taking.add_argument("--gds", required=True)
    taking.add_argument("--signoff", required=True)
    taking.add_argument("--out", required=True)
    checking = steps.add_parser("check")
    checking.add_argument("--out", required=True)
    checking.add_argument("--manifest", action="store_true")
    args = parser.parse_args()
    return collect(args) if args.step == "collect" else check(args)


if __name__ == "__main__":
    sys.exit(main())
