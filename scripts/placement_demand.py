#!/usr/bin/env python3
"""Estimates the routing demand of a placed or routed nextpnr design.

placement_demand.py PLACED_JSON [--units]
Each net's half-perimeter is spread evenly over the tiles of its bounding box,
global clock nets left out. The total, the mean per tile, the count of tiles
above 80 to 160 and the densest 8 x 8 windows are printed. With --units, the
wire of each unit's nets and the mean distance of each unit's block RAMs from
the median of its logic are printed too.
"""
import collections
import json
import re
import statistics
import sys

from placement_png import unit_of

WIDTH, HEIGHT = 127, 96
WINDOW = 8
LEVELS = (80, 100, 120, 140, 160)


def load(path):
    design = json.load(open(path))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    places, pins = {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", bel).groups())
        unit = unit_of(name, cell)
        port = re.search(r"g_port\[(\d)\]", name)
        places[name] = (x, y, cell["type"], unit + (port.group(1) if port else ""))
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y, unit))
    global_bits = set()
    for net in top["netnames"].values():
        if net.get("attributes", {}).get("ECP5_IS_GLOBAL"):
            global_bits.update(b for b in net["bits"] if isinstance(b, int))
    if not places:
        sys.exit(f"placement_demand: {path} holds no placed cell")
    return places, pins, global_bits


def main():
    args = [a for a in sys.argv[1:] if a != "--units"]
    if len(args) != 1:
        sys.exit(__doc__)
    places, pins, global_bits = load(args[0])

    grid = [[0.0] * HEIGHT for _ in range(WIDTH)]
    wire = collections.Counter()
    for bit, ends in pins.items():
        if bit in global_bits or len(ends) < 2:
            continue
        xs = [e[0] for e in ends]
        ys = [e[1] for e in ends]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if span == 0:
            continue
        share = span / ((max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1))
        for x in range(min(xs), max(xs) + 1):
            for y in range(min(ys), max(ys) + 1):
                grid[x][y] += share
        wire[collections.Counter(e[2] for e in ends).most_common(1)[0][0]] += span

    tiles = [v for column in grid for v in column]
    mean = sum(tiles) / len(tiles)
    print(f"half-perimeter wire {sum(wire.values())}, mean demand {mean:.1f} per tile")
    print("tiles above " + ", ".join(f"{level}: {sum(1 for v in tiles if v > level)}" for level in LEVELS))

    windows = []
    for x in range(WIDTH - WINDOW + 1):
        for y in range(HEIGHT - WINDOW + 1):
            total = sum(grid[i][j] for i in range(x, x + WINDOW) for j in range(y, y + WINDOW))
            windows.append((total / WINDOW ** 2, x, y))
    shown = []
    for demand, x, y in sorted(windows, reverse=True):
        if any(abs(x - a) < WINDOW and abs(y - b) < WINDOW for a, b in shown):
            continue
        shown.append((x, y))
        print(f"window x {x} to {x + WINDOW - 1}, y {y} to {y + WINDOW - 1}: {demand / mean:.2f} times the mean")
        if len(shown) == 5:
            break

    if "--units" not in sys.argv:
        return
    print("unit wire, by the unit most of each net's ends belong to")
    for unit, span in wire.most_common():
        print(f"  {unit:18s} {span:7d}")
    print("block RAM distance from the median of the unit's logic")
    groups = collections.defaultdict(lambda: ([], []))
    for x, y, kind, group in places.values():
        groups[group][kind == "DP16KD"].append((x, y))
    for group, (logic, rams) in sorted(groups.items()):
        if not rams or not logic:
            continue
        mx = statistics.median(p[0] for p in logic)
        my = statistics.median(p[1] for p in logic)
        dist = [abs(x - mx) + abs(y - my) for x, y in rams]
        print(f"  {group:18s} {len(rams):3d} block RAMs, mean {sum(dist) / len(dist):5.1f}, most {max(dist):5.1f}")


if __name__ == "__main__":
    main()
