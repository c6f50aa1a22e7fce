#!/usr/bin/env python3
"""Checks a routed nextpnr run against the clock and crossing tables.

check_timing.py RUN_DIR            one run: routing finished in time, every clock
                                   met, no hold violation, every cross-domain path
                                   listed and bounded
check_timing.py --seeds DIR...     the release rule over several seeds
Writes RUN_DIR/timing_summary.txt. Any missing report, section or unknown
clock is a failure, and so is a run whose router did not finish or took
longer than ROUTE_LIMIT_S.
"""
import collections
import csv
import json
import os
import re
import sys

CLOCKS = "constraints/clocks.csv"
CROSSINGS = "constraints/crossings.csv"

# a seed must finish routing within 100 minutes
ROUTE_LIMIT_S = 6000

ROUTER1_ROW = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|", re.M)
ROUTER2_ROW = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)", re.M)
GENERAL_WIRE = re.compile(r"X(\d+)/Y(\d+)/[HV]0[126][NSEW]")
WINDOW = 8


def load_clocks():
    rows = []
    with open(CLOCKS) as f:
        for row in csv.DictReader(line for line in f if not line.startswith("#")):
            rows.append((row["clock"], re.compile(row["net_pattern"]), float(row["mhz"]), row["paths"]))
    return rows


def load_crossings():
    rows = {}
    with open(CROSSINGS) as f:
        for row in csv.DictReader(line for line in f if not line.startswith("#")):
            rows[(row["from"], row["to"])] = (float(row["bound_ns"]), row["through"])
    return rows


def canonical(net, clocks):
    if net == "<async>":
        return "async"
    names = [name for name, pattern, _, _ in clocks if pattern.search(net)]
    if len(names) != 1:
        raise ValueError(f"clock net '{net}' matches {names or 'no'} entry in {CLOCKS}")
    return names[0]


def router_progress(log):
    """Router time, whether it finished, and its progress as the log gives it.
    router1 logs rip-ups and remaining arcs every 1000 arcs, router2 logs the
    overused wires of every iteration. Neither names the congested tiles."""
    problems = []
    lines = []
    arcs = re.search(r"Routing (\d+) arcs\.", log)
    rows1 = ROUTER1_ROW.findall(log)
    rows2 = ROUTER2_ROW.findall(log)
    finished = "Routing complete." in log
    if not arcs and not rows2:
        return ["no router start in the log"], lines
    if rows1:
        total = int(arcs.group(1))
        seconds = float(rows1[-1][7])
        logged = re.search(r"Router1 time ([\d.]+)s", log)
        if logged:
            seconds = float(logged.group(1))
        lines.append(f"router1: {total} arcs, {'finished' if finished else 'NOT FINISHED'} after {seconds:.0f} s, "
                     f"{int(rows1[-1][1])} arcs routed with rip-up, {int(rows1[-1][5])} arcs left")
        lines.append(f"{'minute':>8}{'arcs left':>11}{'rip-up share':>14}")
        # one row for every tenth of the run, the rip-up share of that batch
        step = max(1, len(rows1) // 10)
        for row in rows1[step - 1::step] + ([rows1[-1]] if len(rows1) % step else []):
            ripped, clean = int(row[3]), int(row[4])
            share = ripped / (ripped + clean) if ripped + clean else 0.0
            lines.append(f"{float(row[7]) / 60:>8.1f}{int(row[5]):>11}{share:>14.2f}")
        left = int(rows1[-1][5])
    elif rows2:
        logged = re.search(r"Router2 time ([\d.]+)s", log)
        seconds = float(logged.group(1)) if logged else None
        left = int(rows2[-1][2])
        lines.append(f"router2: {len(rows2)} iterations, {'finished' if finished else 'NOT FINISHED'}"
                     + (f" after {seconds:.0f} s" if seconds is not None else ", time not logged"))
        lines.append(f"{'iteration':>10}{'overused wires':>16}")
        for row in rows2:
            lines.append(f"{int(row[0]):>10}{int(row[2]):>16}")
        if seconds is None:
            problems.append("router2 time is not in the log")
            seconds = 0.0
    else:
        return ["router started but logged no progress"], lines
    if not finished:
        problems.append(f"routing did not finish: {left} {'arcs' if rows1 else 'overused wires'} left "
                        f"after {seconds:.0f} s")
    if seconds > ROUTE_LIMIT_S:
        problems.append(f"routing took {seconds:.0f} s, over the limit of {ROUTE_LIMIT_S} s")
    return problems, lines


def unit_of(cell):
    parts = cell.split(".")
    depth = 3 if len(parts) > 2 and parts[1].startswith("g_port") else 2
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def routing_occupancy(routed_path, count=8):
    """The windows of WINDOW by WINDOW tiles with the most general routing
    wires in use, and the unit with most cells in each. This is occupancy
    after routing, a sign of where the router had to fight, not overuse."""
    with open(routed_path) as f:
        text = f.read()
    used = collections.Counter()
    for match in re.finditer(r'"ROUTING": "([^"]*)"', text):
        for wire in match.group(1).split(";")[0::3]:
            tile = GENERAL_WIRE.match(wire)
            if tile:
                used[(int(tile.group(1)) // WINDOW, int(tile.group(2)) // WINDOW)] += 1
    cells_start = text.find('"cells": {')
    cells_end = text.find('"netnames": {', cells_start)
    owners = collections.defaultdict(collections.Counter)
    names = [(m.start(), m.group(1)) for m in re.finditer(r'\n {8}"((?:[^"\\]|\\.)*)": \{', text[cells_start:cells_end])]
    bels = [(m.start(), int(m.group(1)), int(m.group(2)))
            for m in re.finditer(r'"NEXTPNR_BEL": "X(\d+)/Y(\d+)/', text[cells_start:cells_end])]
    index = 0
    for position, x, y in bels:
        while index + 1 < len(names) and names[index + 1][0] < position:
            index += 1
        owners[(x // WINDOW, y // WINDOW)][unit_of(names[index][1])] += 1
    if not used:
        return ["no routed wires found in " + routed_path]
    mean = sum(used.values()) / len(used)
    lines = [f"routing occupancy, windows of {WINDOW}x{WINDOW} tiles, mean {mean:.0f} wires",
             f"{'x':>4}{'y':>4}{'wires':>7}{'of mean':>9}  units with most cells"]
    for (x, y), wires in used.most_common(count):
        top = ", ".join(f"{unit} {cells}" for unit, cells in owners[(x, y)].most_common(2))
        lines.append(f"{x * WINDOW:>4}{y * WINDOW:>4}{wires:>7}{wires / mean:>9.2f}  {top}")
    return lines


def check_run(run_dir, out=None):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    if not os.path.exists(log_path):
        return [f"missing {log_path}"], []
    with open(log_path) as f:
        log = f.read()
    problems, lines = router_progress(log)
    # nextpnr goes on after some errors, such as an illegal placement
    for line in log.splitlines():
        if line.startswith("ERROR:") and "Max frequency for clock" not in line:
            problems.append(f"nextpnr error: {line[len('ERROR:'):].strip()}")
    if not os.path.exists(report_path):
        # nextpnr stops before its report when a clock fails; the log still has the figures
        lines.append("no report.json; figures from the log")
        for net, achieved, target in re.findall(
                r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log):
            lines.append(f"{net:<40}{float(target):>10.2f}{float(achieved):>10.2f}")
        return problems + [f"missing {report_path}"], lines
    routed_path = os.path.join(run_dir, "routed.json")
    if os.path.exists(routed_path):
        lines.extend(routing_occupancy(routed_path))
    else:
        problems.append(f"missing {routed_path}")
    with open(report_path) as f:
        report = json.load(f)
    missing = []
    if "Slack histogram" not in log:
        missing.append("no timing analysis in the log (slack histogram missing)")
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            missing.append(f"report has no '{section}' section")
    if missing:
        return problems + missing, lines

    clocks = load_clocks()
    seen = set()
    lines.append(f"{'clock':<14}{'target MHz':>12}{'achieved MHz':>14}  result")
    for net, figures in sorted(report["fmax"].items()):
        try:
            name = canonical(net, clocks)
        except ValueError as err:
            problems.append(str(err))
            continue
        target = next(mhz for n, _, mhz, _ in clocks if n == name)
        achieved = figures["achieved"]
        ok = achieved >= target and figures["constraint"] >= target - 0.01
        seen.add(name)
        lines.append(f"{name:<14}{target:>12.2f}{achieved:>14.2f}  {'met' if ok else 'MISSED'}")
        if not ok:
            problems.append(f"{name}: {achieved:.2f} MHz against {target:.2f} MHz")
    for name, pattern, _, paths in clocks:
        if name in seen:
            continue
        routed = [line for line in log.splitlines()
                  if "routing clock net" in line and pattern.search(line)]
        if paths == "none" and routed:
            lines.append(f"{name:<14}{'':>12}{'no paths':>14}  routed as a clock, no register path to time")
        else:
            problems.append(f"clock {name} has no figure in the report")

    holds = [line for line in log.splitlines() if "Hold/min time violation" in line]
    lines.append(f"hold violations reported: {len(holds)}")
    if holds:
        problems.append(f"{len(holds)} hold violation lines in the log")

    crossings = load_crossings()
    lines.append(f"{'from':<14}{'to':<14}{'routed ns':>10}{'bound ns':>10}  through")
    for path in report["critical_paths"]:
        try:
            src = canonical(path["from"].replace("posedge ", "").replace("negedge ", ""), clocks)
            dst = canonical(path["to"].replace("posedge ", "").replace("negedge ", ""), clocks)
        except ValueError as err:
            problems.append(str(err))
            continue
        if src == dst or "async" in (src, dst):
            continue
        delay = sum(step["delay"] for step in path["path"])
        if (src, dst) not in crossings:
            problems.append(f"crossing {src} -> {dst} ({delay:.2f} ns) is not listed in {CROSSINGS}")
            lines.append(f"{src:<14}{dst:<14}{delay:>10.2f}{'-':>10}  UNLISTED")
            continue
        bound, through = crossings[(src, dst)]
        lines.append(f"{src:<14}{dst:<14}{delay:>10.2f}{bound:>10.2f}  {through}")
        if delay > bound:
            problems.append(f"crossing {src} -> {dst}: {delay:.2f} ns over its bound of {bound:.2f} ns")

    lines.append("result: " + ("PASS" if not problems else "FAIL"))
    return problems, lines


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    if args[0] == "--seeds":
        results = []
        for run in args[1:]:
            problems, _ = check_run(run)
            results.append((run, problems))
            print(f"{run}: {'met' if not problems else 'failed: ' + '; '.join(problems)}")
        committed_ok = not results[0][1]
        others_ok = any(not p for _, p in results[1:])
        if committed_ok and others_ok:
            print("release rule: committed seed and at least one other meet every clock")
            return
        sys.exit("release rule not met")
    problems, lines = check_run(args[0])
    text = "\n".join(lines + [f"problem: {p}" for p in problems]) + "\n"
    with open(os.path.join(args[0], "timing_summary.txt"), "w") as f:
        f.write(text)
    print(text, end="")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
