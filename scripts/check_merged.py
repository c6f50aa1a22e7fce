#!/usr/bin/env python3
"""Fail when synthesis has merged flops that belong to different units.

Yosys merges identical flops across the flattened design, so registered
copies that each unit takes of a shared bus become one flop that drives
every unit, and the path between units is a long route again. A flop's
output keeps the names of every register merged into it. The flop is
reported when those names come from two or more units and no name sits at
the level that joins them, which would make it a port connection. Merges
inside one unit are left alone.
"""
import argparse
import collections
import json
import re
import sys

# names that Yosys makes up for the nets between cells
AUTO_NAME = re.compile(r"(LUT4|TRELLIS_|CCU2C|DP16KD|_DO[AB]?\d*$|_DO_|\$)")
SEGMENT = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?")


def scope_of(name):
    parts = name.split(".")
    if any(not SEGMENT.fullmatch(part) for part in parts):
        return None
    return tuple(parts[:-1])


def unit_of(scope):
    # a core unit, a port's unit, or a unit outside the core
    if len(scope) >= 3 and scope[0] == "u_core" and scope[1].startswith("g_"):
        return scope[:3]
    if len(scope) >= 2 and scope[0] == "u_core":
        return scope[:2]
    return scope[:1]


def common_prefix(scopes):
    first = min(scopes, key=len)
    depth = 0
    while depth < len(first) and all(s[depth] == first[depth] for s in scopes):
        depth += 1
    return first[:depth]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="flatey_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_merged: cannot read {args.netlist}: {error}")
        return 2

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if AUTO_NAME.search(name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    flops = 0
    merged = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        bit = cell["connections"]["Q"][0]
        scoped = [(scope_of(n), n) for n in names.get(bit, [])]
        scoped = [(s, n) for s, n in scoped if s is not None]
        scopes = {s for s, _ in scoped}
        if len({unit_of(s) for s in scopes}) < 2:
            continue
        joint = common_prefix(scopes)
        if joint in scopes:
            continue
        key = " / ".join(sorted({re.sub(r"\[\d+\]$", "", n) for _, n in scoped}))
        merged[key] += 1

    if flops == 0:
        print(f"check_merged: no TRELLIS_FF in {args.top}")
        return 2
    for key, count in sorted(merged.items(), key=lambda item: (-item[1], item[0])):
        print(f"merged {count:4d} flops: {key}")
    print(f"check_merged: {flops} flops, {sum(merged.values())} merged across units")
    return 1 if merged else 0


if __name__ == "__main__":
    sys.exit(main())
