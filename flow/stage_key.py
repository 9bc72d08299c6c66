#!/usr/bin/env python3
"""Print a content key for one flow stage: its files and its part of config.mk."""
import hashlib
import re
import sys

# Headings of flow/config.mk and the stages that read them; the settings above
# the first heading belong to every stage.
SECTIONS = {
    "Sources and constraints": "synth",
    "Libraries": "synth",
    "Synthesis": "synth",
    "Floorplan": "floorplan",
    "Core and die": "floorplan",
    "Routing": "floorplan",
    "Placement": "place",
    "Clock tree": "cts",
    "Repair after the tree": "cts",
    "Global and detailed routing": "route",
    "Fill": "fill",
}


def config_lines(path, stage):
    section = "common"
    kept = []
    for line in open(path):
        heading = re.match(r"#\s*(.+?)(\s*[:(].*)?$", line.strip())
        if heading and heading.group(1) in SECTIONS:
            section = SECTIONS[heading.group(1)]
            continue
        if section in ("common", stage) and line.strip() and not line.startswith("#"):
            kept.append(line)
    return "".join(kept)


def main():
    stage, config, *files = sys.argv[1:]
    digest = hashlib.sha256(config_lines(config, stage).encode())
    for name in files:
        digest.update(name.encode())
        with open(name, "rb") as handle:
            digest.update(handle.read())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
