#!/usr/bin/env python3
"""Seal ring and density fill on the flow's GDS (IHP SG13G2)."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Kit layers (layer, datatype)
DIE_BOUNDARY = (189, 4)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PAD_MARKERS = [(41, 0), (9, 0)]
FRONT_END = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21), (26, 0)]
ACTIV, GATPOLY = 1, 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# Metal fill: keep-out from drawn metal (MFil.c, TM1Fil.c, TM2Fil.c), from
# TRANS (MFil.d, TMnFil.d), and passes of (width, height, gap). Widths stay
# within 1 to 5 um (MFil.a1, MFil.a2) and 5 to 10 um on the top metals.
LOWER_METAL = {"keep_out": 0.42, "trans": 1.0, "passes": [(4.0, 4.0, 1.0), (2.0, 2.0, 0.6), (1.2, 1.2, 0.6)]}
TOP_METAL = {"keep_out": 3.1, "trans": 4.9, "passes": [(5.0, 10.0, 3.1), (5.0, 5.0, 3.1)]}
METAL_FILL = {name: TOP_METAL if name.startswith("Top") else LOWER_METAL for name in METALS}

# Front-end fill: an Activ filler crossed by a GatPoly filler, whose ends
# reach 0.2 um past the Activ (GFil.j), as in the kit's own pattern. Each
# tile is (pitch, Activ box, GatPoly box) in um from the tile's corner.
FRONT_END_TILES = [
    (6.0, (0.7, 0.5, 5.3, 5.5), (0.5, 1.5, 5.5, 4.5)),
    (3.4, (0.7, 0.5, 2.7, 2.9), (0.5, 1.0, 2.9, 2.4)),
]
FRONT_END_KEEP_OUT = 1.5  # AFil.i, the widest of AFil.c to AFil.e and GFil.d to GFil.f

# A cell wider or taller than this is a macro or pad: nothing is filled over
# its outline on a layer where it has shapes.
HARD_CELL_UM = 30.0
HARD_MARGIN = 2.0
BOND_PAD_MARGIN = 5.0
SEAL_MARGIN = 5.0  # Seal.b asks 4.9 um from the ring to Activ
GRID = 0.005

# Fill is thinned out evenly where a layer would come above its aim, which
# leaves a margin to the deck's maxima (60% for the metals, 55% for Activ).
AIM = {"Activ": 0.45, "GatPoly": 0.45, "TopMetal1": 0.55, "TopMetal2": 0.55}
AIM.update({name: 0.50 for name in METALS if not name.startswith("Top")})
MINIMUM = {"Activ": 0.35, "GatPoly": 0.15, "TopMetal1": 0.25, "TopMetal2": 0.25}
MINIMUM.update({name: 0.35 for name in METALS if not name.startswith("Top")})


START = time.time()


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", *parts)


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def layer_indexes(layout, specs):
    found = [layout.find_layer(*spec) for spec in specs]
    return [index for index in found if index is not None]


def region_of(layout, cell, specs):
    region = db.Region()
    for index in layer_indexes(layout, specs):
        region.insert(cell.begin_shapes_rec(index))
    return region


def make_seal_ring(die, work):
    klayout_path = kit_path()
    script = klayout_path / "tech" / "scripts" / "sealring.py"
    if not script.is_file():
        fail(f"no seal ring script at {script}")
    output = work / "sealring.gds"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(klayout_path))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script),
               "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}", "-rd", f"output={output}"]
    with open(work / "sealring.log", "w") as seal_log:
        status = subprocess.run(command, env=environment, stdout=seal_log, stderr=subprocess.STDOUT, cwd=work).returncode
    if status != 0 or not output.is_file():
        fail(f"the kit's sealring.py stopped with status {status}; see {work / 'sealring.log'}")
    seal = db.Layout()
    seal.read(str(output))
    if not seal.has_cell("sealring") or seal.cell("sealring").bbox().empty():
        fail(f"{output} holds no sealring cell")
    return seal


def classify(layout, top):
    """Masters by role: hard (macro or pad), pad (bond pad or I/O cell) and front end (has devices)."""
    front_end = layer_indexes(layout, FRONT_END)
    markers = layer_indexes(layout, PAD_MARKERS)
    hard, pad, devices = set(), set(), set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        box = cell.dbbox()
        if max(box.width(), box.height()) > HARD_CELL_UM:
            hard.add(index)
        if any(not cell.bbox(layer).empty() for layer in markers) or cell.name.startswith("sg13g2_IOPad"):
            hard.add(index)
            pad.add(index)
        if any(not cell.bbox(layer).empty() for layer in front_end):
            devices.add(index)
    return hard, pad, devices


def instance_boxes(layout, top, masters):
    """Outline boxes of the top cell's instances of the given masters, by master."""
    boxes = {index: db.Region() for index in masters}
    for instance in top.each_inst():
        if instance.cell_index in boxes:
            boxes[instance.cell_index].insert(instance.bbox())
    return boxes


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    return cell


def fill_free_area(layout, container, free, tiles, origin):
    """Fill free with each tile in turn, the first on a grid from origin, the others in what is left."""
    remaining = free
    for at, (cell, pitch) in enumerate(tiles):
        footprint = db.Box(0, 0, round(pitch[0] / layout.dbu), round(pitch[1] / layout.dbu))
        parts, untouched = db.Region(), db.Region()
        container.fill_region(remaining, cell.cell_index(), footprint, origin if at == 0 else None, parts, db.Vector(), untouched, db.Box())
        remaining = parts + untouched


def snap(container, grid):
    """Move fill cells onto the manufacturing grid."""
    for instance in list(container.each_inst()):
        disp = instance.trans.disp
        x, y = round(disp.x / grid) * grid, round(disp.y / grid) * grid
        if (x, y) != (disp.x, disp.y):
            instance.trans = db.Trans(x, y)


def thin_out(container, keep):
    """Keep about the given share of the fill instances, spread evenly."""
    if keep >= 1.0:
        return
    for instance in list(container.each_inst()):
        if instance.is_regular_array():
            instance.explode()
    instances = sorted(container.each_inst(), key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    for number, instance in enumerate(instances):
        if int((number + 1) * keep) == int(number * keep):
            instance.delete()


def filled_area(layout, container, layer):
    index = layout.find_layer(*layer)
    return 0.0 if index is None else db.Region(container.begin_shapes_rec(index)).area() * layout.dbu ** 2


def share_to_keep(drawn, added, die_area):
    """The share of the fill that keeps every layer of it at or below its aim."""
    keep = 1.0
    for layer, area in added.items():
        if area > 0 and drawn[layer] + area > AIM[layer] * die_area:
            keep = min(keep, max(AIM[layer] * die_area - drawn[layer], 0.0) / area)
    return keep


def density(gds, top, work, threads):
    """Run the kit's density deck on gds and judge its report."""
    gds = Path(gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    work.mkdir(parents=True, exist_ok=True)
    report, deck_log, output = work / "density.lyrdb", work / "density.log", work / "density.out"
    for stale in (report, deck_log, output):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(kit_path("tech", "drc", "rule_decks", "density.drc")),
               "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}", "-rd", f"log={deck_log}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep",
               "-rd", f"drc_json={kit_path('python', 'sg13g2_pycell_lib', 'sg13g2_tech_mod.json')}",
               "-rd", f"drc_json_default={kit_path('tech', 'drc', 'rule_decks', 'sg13g2_tech_default.json')}"]
    print(shlex.join(command), flush=True)
    start = time.time()
    with open(output, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    text = output.read_text(errors="replace")
    if status != 0 or "density table completed" not in text:
        fail(f"the density deck stopped early (status {status}); see {output}")

    # Table and markers
    print(f"density deck: {minutes:.1f} min")
    for name, value, limits in re.findall(r": (\w+) +Density % = +([\d.]+)%  (.*)", text):
        print(f"{name:10} {value:>6}%  {limits}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {report}: {error}")
    if root.findtext("top-cell") != top:
        fail(f"{report} is no report on {top}")
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        details = [value.text or "" for value in item.iterfind("values/value")]
        found.setdefault(rule, []).append(" ".join(re.sub(r"^text: '|'$", "", line) for line in details if "ratio_percent" in line or "window_bbox" in line))
    for rule, markers in sorted(found.items()):
        print(f"FAIL {rule}: {len(markers)} markers, first {re.sub(' +', ' ', markers[0])}")
    if found:
        sys.exit(1)
    print(f"PASS density of {gds.name}: no marker")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="input", help="the flow's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="the chip GDS to write")
    parser.add_argument("--density", metavar="GDS", help="only run the kit's density deck on this GDS")
    parser.add_argument("--work", help="folder for the kit's scripts (default: a temporary one)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work).resolve() if args.work else Path(tempfile.mkdtemp(prefix="gds_finish_"))
    if args.density:
        return density(args.density, args.top, work, args.threads)
    if not args.input or not args.out:
        parser.error("--in and --out are needed unless --density is given")

    # Input
    source = Path(args.input)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"no GDS at {source}")
    layout = db.Layout()
    layout.read(str(source))
    dbu = layout.dbu
    if not layout.has_cell(args.top) or layout.cell(args.top).bbox().empty():
        fail(f"{source} has no cell {args.top} with shapes")
    top = layout.cell(args.top)
    if not layout.cell(args.top).bbox(layout.layer(*EDGE_SEAL)).empty():
        fail(f"{args.top} already holds a seal ring (layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]})")
    boundary = db.Region(top.shapes(layout.layer(*DIE_BOUNDARY)))
    die = (boundary.bbox() if not boundary.is_empty() else top.bbox()).to_dtype(dbu)
    log(f"read {source}: die {die}, {top.child_instances()} instances")

    # Seal ring
    work.mkdir(parents=True, exist_ok=True)
    seal = make_seal_ring(die, work)
    ring_name = f"{args.top}_sealring"
    if layout.has_cell(ring_name):
        fail(f"{source} already has a cell {ring_name}")
    ring = layout.create_cell(ring_name)
    ring.copy_tree(seal.cell("sealring"))
    ring_place = db.DTrans(die.left, die.bottom)
    seal_shapes = db.Region(ring.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    inner = seal_shapes.holes().transformed(ring_place.to_itype(dbu)).sized(-round(SEAL_MARGIN / dbu))
    if inner.is_empty():
        fail("the seal ring encloses no area")
    log(f"seal ring {ring.dbbox()}, fill inside {inner.bbox().to_dtype(dbu)}")

    # Macros, pads and cells
    hard, pad, devices = classify(layout, top)
    boxes = instance_boxes(layout, top, hard | devices)
    pad_outlines = db.Region()
    for index in pad:
        pad_outlines += boxes[index]
    log(f"{len(hard)} macro and pad masters, {len(devices)} masters with devices")

    # Free area for each fill, in tiles
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(400.0, 400.0)
    processor.tile_border(8.0, 8.0)
    processor.frame = die
    processor.input("inner", inner)
    kept = []
    free, drawn = {}, {}

    def um(value):
        return round(value / dbu)

    # Front end: every cell with devices, sized by the widest front-end fill rule
    front_end = db.Region()
    for index in devices:
        front_end += boxes[index]
    front_end.merge()
    blocked = (front_end.sized(um(FRONT_END_KEEP_OUT)) + pad_outlines.sized(um(BOND_PAD_MARGIN))
               + region_of(layout, top, [(ACTIV, NOFILL), (GATPOLY, NOFILL)]))
    front_shapes = db.RecursiveShapeIterator(layout, top, layer_indexes(layout, FRONT_END))
    front_shapes.unselect_cells(list(devices))
    kept += [blocked, front_shapes]
    processor.input("front_blocked", blocked)
    processor.input("front_loose", front_shapes)
    free["front"] = db.Region()
    processor.output("front", free["front"])
    processor.queue(f"_output(front, (inner & _tile) - front_blocked - front_loose.sized({um(FRONT_END_KEEP_OUT)}))")
    for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        shapes = db.RecursiveShapeIterator(layout, top, layer_indexes(layout, [(number, DRAWING), (number, 20), (number, FILLER)]))
        kept.append(shapes)
        drawn[name] = Sum()
        processor.input(f"area_{name}", shapes)
        processor.output(f"sum_{name}", drawn[name])
        processor.queue(f"_output(sum_{name}, (area_{name} & _tile).area)")

    # Metals: each macro or pad with shapes on the layer is blocked whole
    trans = region_of(layout, top, [TRANS])
    no_metal = region_of(layout, top, [NO_METAL_FILL])
    for name, number in METALS.items():
        rule = METAL_FILL[name]
        layer = layout.find_layer(number, DRAWING)
        over = {index for index in hard if index in pad or (layer is not None and not layout.cell(index).bbox(layer).empty())}
        blocked = trans.sized(um(rule["trans"])) + no_metal + region_of(layout, top, [(number, NOFILL), (number, SLIT)])
        for index in over:
            blocked += boxes[index].sized(um(BOND_PAD_MARGIN if index in pad else max(HARD_MARGIN, rule["keep_out"])))
        shapes = db.RecursiveShapeIterator(layout, top, layer_indexes(layout, [(number, DRAWING), (number, PIN), (number, FILLER)]))
        shapes.unselect_cells(list(over))
        everything = db.RecursiveShapeIterator(layout, top, layer_indexes(layout, [(number, DRAWING), (number, FILLER)]))
        kept += [blocked, shapes, everything]
        processor.input(f"blocked_{name}", blocked)
        processor.input(f"metal_{name}", shapes)
        processor.input(f"area_{name}", everything)
        free[name] = db.Region()
        drawn[name] = Sum()
        processor.output(name, free[name])
        processor.output(f"sum_{name}", drawn[name])
        # Each fill box sits half its gap inside its footprint, so the metal is sized by that much less.
        clearance = rule["keep_out"] - min(gap for _, _, gap in rule["passes"]) / 2 + GRID
        processor.queue(f"_output({name}, (inner & _tile) - blocked_{name} - metal_{name}.sized({um(clearance)}))")
        processor.queue(f"_output(sum_{name}, (area_{name} & _tile).area)")
    processor.execute("free area")
    log("free area found")

    # Fill cells
    fills = {}
    tiles = []
    for at, (pitch, activ, poly) in enumerate(FRONT_END_TILES):
        cell = fill_cell(layout, f"{args.top}_fill_front_{at}", [((ACTIV, FILLER), activ), ((GATPOLY, FILLER), poly)])
        tiles.append((cell, (pitch, pitch)))
    fills["front"] = tiles
    for name, number in METALS.items():
        tiles = []
        for at, (width, height, gap) in enumerate(METAL_FILL[name]["passes"]):
            box = (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height)
            cell = fill_cell(layout, f"{args.top}_fill_{name}_{at}", [((number, FILLER), box)])
            tiles.append((cell, (width + gap, height + gap)))
        fills[name] = tiles

    # Fill and thin out
    die_area = die.area()
    origin = db.Point(round(die.left / dbu), round(die.bottom / dbu))
    results = {}
    for name, tiles in fills.items():
        container = layout.create_cell(f"{args.top}_fill_{name}")
        top.insert(db.CellInstArray(container.cell_index(), db.Trans()))
        fill_free_area(layout, container, free[name].merged(), tiles, origin)
        # A polygon's own origin can lie off the grid. The move is at most half
        # a grid step, which the 5 nm added to each clearance covers.
        snap(container, round(GRID / dbu))
        if name == "front":
            layers = {"Activ": (ACTIV, FILLER), "GatPoly": (GATPOLY, FILLER)}
        else:
            layers = {name: (METALS[name], FILLER)}
        before = {layer: drawn[layer].total * dbu ** 2 for layer in layers}
        added = {layer: filled_area(layout, container, spec) for layer, spec in layers.items()}
        keep = share_to_keep(before, added, die_area)
        if keep < 1.0:
            thin_out(container, keep)
            added = {layer: filled_area(layout, container, spec) for layer, spec in layers.items()}
        for layer in layers:
            results[layer] = (before[layer], added[layer])
        log(f"{name}: {container.child_instances()} fill cells" + (f", {keep:.0%} kept" if keep < 1.0 else ""))

    # The ring goes in last, so that it is no macro to the steps above.
    top.insert(db.DCellInstArray(ring.cell_index(), ring_place))
    for layer, (before, added) in results.items():
        number = ACTIV if layer == "Activ" else GATPOLY if layer == "GatPoly" else METALS[layer]
        results[layer] = (before + region_of(layout, ring, [(number, DRAWING)]).area() * dbu ** 2, added)

    # Output
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"wrote {args.out}")
    check = db.Layout()
    check.read(args.out)
    if not check.has_cell(args.top) or check.cell(args.top).bbox().empty():
        fail(f"{args.out} has no cell {args.top} with shapes")
    if check.cell(args.top).bbox(check.layer(*EDGE_SEAL)).empty():
        fail(f"{args.out} has no seal ring")
    print(f"{'layer':10} {'drawn %':>8} {'fill %':>8} {'total %':>8} {'minimum %':>10}")
    empty = []
    for layer, (before, added) in results.items():
        total = (before + added) / die_area
        print(f"{layer:10} {100 * before / die_area:8.2f} {100 * added / die_area:8.2f} {100 * total:8.2f} {100 * MINIMUM[layer]:10.1f}")
        if added <= 0:
            empty.append(layer)
    if empty:
        fail(f"no fill on {', '.join(empty)}")
    print(f"PASS {args.out}: seal ring and fill on {len(results)} layers")


if __name__ == "__main__":
    main()
