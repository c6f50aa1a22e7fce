#!/usr/bin/env python3
"""Cells of the synthesized netlist per unit row of the requirements' unit table.

usage: unit_usage.py NETLIST.json [--csv]

Cells are given to a row by the instance path in their names. Yosys names
some cells after a top-level net instead (the flash and PHY reset pins, the
power-on counter), and those are counted under "other".
"""
import collections
import json
import re
import sys

# row, instance pattern, instances in the row
ROWS = [
    ("RGMII MAC", r"u_core\.g_port\[\d\]\.u_rgmii_mac\.", 5),
    ("parser and input buffer", r"u_core\.g_port\[\d\]\.u_ingress\.", 5),
    ("lookup arbiter", r"u_core\.u_lookup_arbiter\.", 1),
    ("front table", r"u_core\.u_front_table\.", 1),
    ("megaflow engine", r"u_core\.u_megaflow_engine\.", 1),
    ("install manager", r"u_core\.u_install_manager\.", 1),
    ("SRAM controller", r"u_core\.u_sram_ctrl\.", 1),
    ("egress", r"u_core\.(g_port\[\d\]\.u_egress|u_profile_table)\.", 6),
    ("fabric", r"u_core\.u_fabric\.", 1),
    ("host control", r"u_core\.u_host_ctrl\.", 1),
    ("supervisor", r"u_supervisor\.", 1),
]
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
IGNORED = {"$scopeinfo"}


def main():
    args = sys.argv[1:]
    if not args or args[0].startswith("-"):
        sys.exit(__doc__)
    with open(args[0]) as f:
        netlist = json.load(f)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"unit_usage: expected one top module, found {len(tops)}")

    patterns = [(row, re.compile(pattern)) for row, pattern, _ in ROWS]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        row = next((row for row, pattern in patterns if pattern.match(name)), "other")
        counts[row][kind] += 1
        counts["total"][kind] += 1

    unknown = sorted({k for c in counts.values() for k in c} - set(KINDS)
                     - {"TRELLIS_IO", "IDDRX1F", "ODDRX1F", "DELAYG", "EHXPLLL", "USRMCLK"})
    if unknown:
        sys.exit(f"unit_usage: cell kinds not counted: {', '.join(unknown)}")

    # a carry cell holds two LUT4s
    header = ["row", "instances", "LUTs"] + KINDS
    rows = []
    for row, _, instances in ROWS + [("other", "", 0), ("total", "", 0)]:
        c = counts[row]
        luts = c["LUT4"] + 2 * c["CCU2C"]
        rows.append([row, str(instances or "-"), str(luts)] + [str(c[k]) for k in KINDS])
    if "--csv" in args:
        print(",".join(header))
        for r in rows:
            print(",".join(r))
        return
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    for r in [header] + rows:
        print("  ".join(v.ljust(w) if i == 0 else v.rjust(w) for i, (v, w) in enumerate(zip(r, widths))))


if __name__ == "__main__":
    main()
