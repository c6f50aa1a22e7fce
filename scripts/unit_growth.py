#!/usr/bin/env python3
"""Growth of every unit row against the sizes of release 1.0.

usage: unit_growth.py BASELINE_DIR CURRENT_ROWS.csv OOC_DIR [--limit 0.10]

BASELINE_DIR holds rows.csv (whole-design LUTs and block RAMs per row) and
units.csv (out-of-context logic cells and block RAMs per unit, with the
number of instances in its row). CURRENT_ROWS.csv is the output of
unit_usage.py --csv on the current netlist, and OOC_DIR holds one folder per
unit with the summary.json that ooc_judge.py writes. Units that the upgrade
adds to a row (EXTRA below) are counted once in that row. Exits with 1 when
any row grows by more than the limit, and with 2 when a figure is missing.
"""
import csv
import json
import os
import sys

# units added to a row since the baseline, counted once each
EXTRA = {"egress": ["profile_table"]}


def read_csv(path, key):
    if not os.path.exists(path):
        print(f"growth: FAIL, {path} not found")
        sys.exit(2)
    with open(path) as f:
        return {r[key]: r for r in csv.DictReader(f)}


def growth(new, old):
    if old == 0:
        return 0.0 if new == 0 else float("inf")
    return (new - old) / old


def main():
    args = sys.argv[1:]
    limit = 0.10
    if "--limit" in args:
        i = args.index("--limit")
        limit = float(args[i + 1])
        del args[i:i + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    base_dir, rows_path, ooc_dir = args
    missing = []
    over = []

    base_rows = read_csv(os.path.join(base_dir, "rows.csv"), "row")
    current = read_csv(rows_path, "row")
    print("whole design  row                        LUTs before  after  growth  DP16KD before  after  growth")
    for row, b in base_rows.items():
        c = current.get(row)
        if c is None:
            missing.append(f"row '{row}' not in {rows_path}")
            continue
        gl = growth(int(c["LUTs"]), int(b["LUTs"]))
        gb = growth(int(c["DP16KD"]), int(b["DP16KD"]))
        mark = "OVER" if max(gl, gb) > limit else "ok"
        if mark == "OVER":
            over.append(f"{row} (whole design)")
        print(f"whole design  {row:<26} {int(b['LUTs']):>11} {int(c['LUTs']):>6} {gl:>+7.1%}"
              f" {int(b['DP16KD']):>14} {int(c['DP16KD']):>6} {gb:>+7.1%}  {mark}")

    def summary(unit):
        path = os.path.join(ooc_dir, unit, "summary.json")
        if not os.path.exists(path):
            missing.append(f"no out-of-context summary {path}")
            return None
        with open(path) as f:
            return json.load(f)

    base_units = read_csv(os.path.join(base_dir, "units.csv"), "unit")
    print("alone         unit                      cells before  after  growth  DP16KD before  after  growth")
    for unit, b in base_units.items():
        n = int(b["instances"])
        s = summary(unit)
        extras = [summary(e) for e in EXTRA.get(unit, [])]
        if s is None or None in extras:
            continue
        cells = n * s["luts"] + sum(e["luts"] for e in extras)
        brams = n * s["brams"] + sum(e["brams"] for e in extras)
        old_cells = n * int(b["cells"])
        old_brams = n * int(b["DP16KD"])
        gl, gb = growth(cells, old_cells), growth(brams, old_brams)
        mark = "OVER" if max(gl, gb) > limit else "ok"
        if mark == "OVER":
            over.append(f"{unit} (alone)")
        name = unit if n == 1 else f"{n} x {unit}"
        name += "".join(f" + {e}" for e in EXTRA.get(unit, []))
        print(f"alone         {name:<26} {old_cells:>12} {cells:>6} {gl:>+7.1%}"
              f" {old_brams:>14} {brams:>6} {gb:>+7.1%}  {mark}")

    for line in missing:
        print(f"missing       {line}")
    if missing:
        print("growth: FAIL, figures missing")
        sys.exit(2)
    if over:
        print(f"growth: FAIL, over {limit:.0%}: {', '.join(over)}")
        sys.exit(1)
    print(f"growth: pass, every row within {limit:.0%}")


if __name__ == "__main__":
    main()
