#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr design as a small PNG.

placement_png.py ROUTED_JSON OUT_PNG
Each tile is a square coloured by the unit that owns most of the cells placed
in it; the legend with cell counts per unit is printed and written beside the
picture as OUT_PNG.txt.
"""
import collections
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("front_table", (220, 40, 40)),
    ("megaflow_engine", (240, 150, 30)),
    ("install_manager", (200, 200, 40)),
    ("sram_ctrl", (140, 80, 200)),
    ("ingress", (40, 160, 60)),
    ("lookup_arbiter", (20, 110, 40)),
    ("fabric", (30, 200, 200)),
    ("egress", (40, 90, 220)),
    ("profile_table", (20, 40, 140)),
    ("rgmii_mac", (120, 180, 255)),
    ("host_ctrl", (230, 90, 180)),
    ("supervisor", (150, 150, 150)),
    ("clock_gen", (0, 0, 0)),
]
OTHER = (90, 90, 90)
EMPTY = (245, 245, 240)
TILE = 5


def unit_of(cell_name, cell):
    path = cell.get("attributes", {}).get("hdlname", "") or cell_name
    for name, _ in UNITS:
        if re.search(r"(^|[ ./_])u_" + name, path) or name in path:
            return name
    return "other"


def write_png(path, width, height, rows):
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as f:
        f.write(png)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    modules = design["modules"]
    top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    tiles = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name, cell)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        totals[unit] += 1
        placed += 1
    if not placed:
        sys.exit("placement_png: no placed cells in the design (is it a routed JSON?)")
    width_tiles = max(max(x for x, _ in tiles) + 1, 126)
    height_tiles = max(max(y for _, y in tiles) + 1, 95)
    colours = dict(UNITS)
    rows = []
    for y in range(height_tiles):
        line = []
        for x in range(width_tiles):
            counter = tiles.get((x, y))
            colour = EMPTY
            if counter:
                colour = colours.get(counter.most_common(1)[0][0], OTHER)
            line.append(colour)
        for sub in range(TILE):
            row = []
            for colour in line:
                for dot in range(TILE):
                    edge = sub == TILE - 1 or dot == TILE - 1
                    row.extend(tuple(max(0, c - 25) for c in colour) if edge else colour)
            rows.append(row)
    write_png(sys.argv[2], width_tiles * TILE, height_tiles * TILE, rows)
    legend = [f"{unit:<16}{count:>8} cells  colour {colours.get(unit, OTHER)}"
              for unit, count in totals.most_common()]
    text = "\n".join(legend) + "\n"
    with open(sys.argv[2] + ".txt", "w") as f:
        f.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
