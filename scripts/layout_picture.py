# Small PNG of a placed or routed database: cells coloured by unit, SRAMs outlined and named, with a legend
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy as np
import odb

# The database escapes the brackets in instance names, so names are compared
# with the backslashes taken out.
UNITS = [
    ("Lane 0", "u_core.gen_lane[0].u_lane.", (214, 39, 40)),
    ("Lane 1", "u_core.gen_lane[1].u_lane.", (255, 127, 14)),
    ("Lane 2", "u_core.gen_lane[2].u_lane.", (225, 185, 0)),
    ("Lane 3", "u_core.gen_lane[3].u_lane.", (148, 103, 189)),
    ("Interpolator", "u_core.u_coef.", (31, 119, 180)),
    ("Loop filter", "u_core.u_loop.", (44, 160, 44)),
    ("Scheduler", "u_core.u_sched.", (227, 80, 180)),
    ("Output buffer", "u_core.u_outbuf.", (23, 190, 207)),
]
OTHER_CELL = (195, 195, 195)
SRAM_FILL = (236, 236, 244)
SRAM_EDGE = (40, 40, 90)
PAD = (110, 85, 60)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def draw_text(image, text, left, top, colour, unit):
    """Text in KLayout's built-in font, capitals only, unit pixels to a font unit; returns its width."""
    glyphs = kdb.TextGenerator.default_generator().text(text, 0.001, 10.0 * unit)
    box = glyphs.bbox()
    columns = box.right // 1000 + 1
    rows = box.top // 1000 + 1
    coverage = np.array(glyphs.rasterize(kdb.Point(0, 0), kdb.Vector(1000, 1000), columns, rows))[::-1] / 1e6
    coverage = coverage[:, :, None]
    height, width, _ = image.shape
    rows = min(rows, height - top)
    columns = min(columns, width - left)
    region = image[top:top + rows, left:left + columns]
    coverage = coverage[:rows, :columns]
    region[:] = (region * (1 - coverage) + np.array(colour) * coverage).astype(np.uint8)
    return columns


def text_width(text, unit):
    return kdb.TextGenerator.default_generator().text(text, 0.001, 10.0 * unit).bbox().right // 1000 + 1


def sram_label(name):
    found = re.search(r"gen_lane\[(\d+)\]", name) or re.search(r"gen_bank\[(\d+)\]", name)
    if not found:
        return "SRAM"
    return ("S" if "gen_lane" in found.group(0) else "C") + found.group(1)


def main():
    database_path, out_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 700
    unit = 2 if width >= 450 else 1

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1

    # Legend rows below the die
    columns = 3
    row_height = 11 * unit
    entries = [(label, colour) for label, _, colour in UNITS]
    entries += [("Other logic", OTHER_CELL), ("SRAM", SRAM_EDGE), ("Pad", PAD)]
    legend_rows = -(-len(entries) // columns)
    legend_top = height + 4 * unit
    total_height = legend_top + (legend_rows + 1) * row_height + 4 * unit
    image = np.full((total_height, width, 3), BACKGROUND, dtype=np.uint8)

    def pixels(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        return x0, x1, height - y1, height - y0

    def paint(box, colour):
        x0, x1, top, bottom = pixels(box)
        image[top:bottom, x0:x1] = colour

    # Pads and SRAMs, then other cells, then each unit on top
    instances = [inst for inst in block.getInsts() if inst.isPlaced()]
    srams = []
    for inst in instances:
        master = inst.getMaster()
        if master.isPad() or master.getName().startswith(("sg13g2_IOPad", "bondpad")):
            paint(inst.getBBox(), PAD)
        elif master.isBlock():
            paint(inst.getBBox(), SRAM_FILL)
            srams.append(inst)
    cells = [inst for inst in instances if inst.getMaster().isCore()
             and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    layers = {label: [] for label, _, _ in UNITS}
    for inst in cells:
        name = inst.getName().replace("\\", "")
        for label, prefix, _ in UNITS:
            if name.startswith(prefix):
                layers[label].append(inst)
                break
        else:
            paint(inst.getBBox(), OTHER_CELL)
    for label, _, colour in UNITS:
        for inst in layers[label]:
            paint(inst.getBBox(), colour)

    # SRAM outlines and names
    for inst in srams:
        x0, x1, top, bottom = pixels(inst.getBBox())
        edge = max(1, unit // 2)
        image[top:bottom, x0:x0 + edge] = SRAM_EDGE
        image[top:bottom, x1 - edge:x1] = SRAM_EDGE
        image[top:top + edge, x0:x1] = SRAM_EDGE
        image[bottom - edge:bottom, x0:x1] = SRAM_EDGE
        label = sram_label(inst.getName().replace("\\", ""))
        draw_text(image, label, (x0 + x1 - text_width(label, unit)) // 2, (top + bottom - 7 * unit) // 2,
                  SRAM_EDGE, unit)

    core = block.getCoreArea()
    left = int((core.xMin() - die.xMin()) * scale)
    right = min(width - 1, int((core.xMax() - die.xMin()) * scale))
    top = height - 1 - min(height - 1, int((core.yMax() - die.yMin()) * scale))
    bottom = height - 1 - int((core.yMin() - die.yMin()) * scale)
    image[top:bottom + 1, left] = INK
    image[top:bottom + 1, right] = INK
    image[top, left:right + 1] = INK
    image[bottom, left:right + 1] = INK

    # Caption and legend
    draw_text(image, f"{Path(database_path).name}, die {die.dx() / block.getDbUnitsPerMicron():.0f} x "
              f"{die.dy() / block.getDbUnitsPerMicron():.0f} um", 4 * unit, legend_top, INK, unit)
    column_width = width // columns
    for index, (label, colour) in enumerate(entries):
        x = 4 * unit + (index % columns) * column_width
        y = legend_top + (index // columns + 1) * row_height
        image[y:y + 7 * unit, x:x + 10 * unit] = colour
        if label == "SRAM":
            image[y + 1:y + 7 * unit - 1, x + 1:x + 10 * unit - 1] = SRAM_FILL
        draw_text(image, label, x + 14 * unit, y, INK, unit)

    # A unit that names no cell at all means the table no longer matches the netlist.
    names = [inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().isCore()]
    empty = [f"{label} ({prefix})" for label, prefix, _ in UNITS
             if not any(name.startswith(prefix) for name in names)]
    if empty:
        sys.exit(f"FAIL no cells for {', '.join(empty)}")

    write_png(out_path, image)
    print(f"wrote {out_path}: {width} x {total_height}, "
          + ", ".join(f"{label.lower()} {len(layers[label])}" for label, _, _ in UNITS) + " cells")


main()
