#!/usr/bin/env python3
"""Reads the charge pump and loop filter fields of both PLLs from a packed
configuration (nextpnr --textcfg) and compares them with what ecppll emits.

Fails when the file or ecppll is missing, when ecppll's output has no such
settings, when the configuration does not hold exactly two PLL tiles, or when
a field of either tile is missing, zero or not what ecppll gives.
"""
import os
import re
import subprocess
import sys
import tempfile

FIELDS = ("ICP_CURRENT", "LPF_RESISTOR", "MFG_ENABLE_FILTEROPAMP", "MFG_GMCREF_SEL")

# reference input and CLKOP of PLL A and PLL B, in MHz
CONFIGURATIONS = (("25", "125"), ("25", "90"))


def ecppll_settings(clock_in, clock_out):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pll.v")
        try:
            subprocess.run(["ecppll", "-i", clock_in, "-o", clock_out, "-f", path],
                           check=True, capture_output=True, text=True)
            text = open(path).read()
        except (OSError, subprocess.CalledProcessError) as err:
            sys.exit(f"check_pll: ecppll -i {clock_in} -o {clock_out} failed: {err}")
    settings = {}
    for field in FIELDS:
        found = re.search(rf'\b{field}\s*=\s*"(\d+)"', text)
        if not found:
            sys.exit(f"check_pll: ecppll -i {clock_in} -o {clock_out} gives no {field}")
        settings[field] = int(found.group(1))
    return settings


def pll_tiles(config):
    tiles = {}
    name = None
    for line in config.splitlines():
        if line.startswith(".tile"):
            name = line.split(None, 1)[1] if " " in line else line
            continue
        words = line.split()
        if name and "PLL0_" in name and len(words) == 3 and words[0] == "word:":
            if not re.fullmatch(r"[01]+", words[2]):
                sys.exit(f"check_pll: unparsed word in {name}: {line}")
            tiles.setdefault(name, {})[words[1]] = int(words[2], 2)
    return tiles


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pll.py TEXTCFG")
    try:
        config = open(sys.argv[1]).read()
    except OSError as err:
        sys.exit(f"check_pll: {err}")

    expected = [ecppll_settings(*pair) for pair in CONFIGURATIONS]
    if any(settings != expected[0] for settings in expected):
        sys.exit("check_pll: ecppll gives the two PLLs different settings, which this check cannot place")
    expected = expected[0]

    tiles = pll_tiles(config)
    if len(tiles) != len(CONFIGURATIONS):
        sys.exit(f"check_pll: {len(tiles)} PLL tiles in {sys.argv[1]}, expected {len(CONFIGURATIONS)}")

    problems = []
    for name, words in sorted(tiles.items()):
        for field in FIELDS:
            value = words.get(field)
            if value is None:
                problems.append(f"{name}: no {field}")
            elif value == 0 or value != expected[field]:
                problems.append(f"{name}: {field} {value}, ecppll gives {expected[field]}")
            else:
                print(f"{name}: {field} {value}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"check_pll: {len(tiles)} PLL tiles carry the loop settings of ecppll")


if __name__ == "__main__":
    main()
