#!/usr/bin/env python3
# prints the rows of the README's status table from a release summary
import re
import sys


def sections(text):
    parts = {"steps": []}
    current = "steps"
    for line in text.splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            parts[current] = []
        elif line.startswith("release: "):
            parts["steps"].append(line)
        else:
            parts[current].append(line)
    return parts


def missing(lines):
    return not lines or any(line.startswith("missing:") for line in lines)


def number(text):
    return f"{int(text):,}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: status_rows.py build/release/summary.txt")
    try:
        text = open(sys.argv[1]).read()
    except OSError as err:
        sys.exit(f"status_rows: {err}")
    parts = sections(text)
    head = parts["steps"]
    commit = next((line.split()[-1][:7] for line in head if line.startswith("release at commit")), None)
    if not commit:
        sys.exit("status_rows: the summary names no commit")
    if any(line.startswith("dry run") for line in head):
        sys.exit("status_rows: the summary is from a dry run")
    steps = {}
    for line in head:
        match = re.match(r"step (\w+): (pass|FAIL.*?)(,|$)", line)
        if match:
            steps[match.group(1)] = match.group(2)
    source = f"`make release` at commit {commit}"
    rows = []

    def row(item, state, figure, step=None):
        if step and steps.get(step, "not run") != "pass":
            state = f"{state}, step {steps.get(step, 'not run')}"
        rows.append(f"| {item} | {state} | {figure} | {source} |")

    # synthesis and packing
    cells = dict((name, count) for count, name in
                 (line.split() for line in parts.get("synthesis", []) if re.match(r"\s+\d+\s+\w+$", line)))
    if {"LUT4", "TRELLIS_FF", "DP16KD"} <= cells.keys():
        row("Synthesis and packing", "fits" if steps.get("pack") == "pass" else "does not pack",
            f"{number(cells['LUT4'])} LUT4, {number(cells['TRELLIS_FF'])} flip-flops, {cells['DP16KD']} of 208 DP16KD",
            "synth")
    else:
        row("Synthesis and packing", "no figures", "cell counts missing from the summary", "synth")

    # timing, one row per seed
    for name in sorted(key for key in parts if key.startswith("seed ")):
        lines = parts[name]
        if missing(lines):
            row(f"Timing, {name}", "not run", "no timing summary")
            continue
        clocks = [line.split() for line in lines if re.match(r"\w+\s+[\d.]+\s+[\d.]+\s+(met|MISSED)$", line)]
        missed = [f"{c[0]} {c[2]} MHz against {float(c[1]):g}" for c in clocks if c[3] == "MISSED"]
        hold = next((line.split(":")[1].strip() for line in lines if line.startswith("hold violations")), "?")
        over = [f"{f[0]} to {f[1]} {f[2]} ns against {f[3]}" for f in
                (line.split() for line in lines if re.match(r"\w+\s+\w+\s+[\d.]+\s+[\d.]+\s", line))
                if float(f[2]) > float(f[3])]
        router = next((line for line in lines if line.startswith(("router1:", "router2:"))), None)
        result = next((line for line in lines if line.startswith("result:")), "result: none")
        # a run that did not route has no clock table, which is no figure at all
        if not clocks:
            figure = "no clock, hold or crossing figures"
        else:
            figure = "; ".join(missed) if missed else f"every clock met ({len(clocks)} timed)"
            figure += f"; hold violations {hold}"
            figure += "; crossings over their bounds: " + (", ".join(over) if over else "none")
        if router:
            figure += f"; {router}"
        row(f"Timing, {name}", "met" if result.endswith("PASS") else "not met", figure)

    rule = parts.get("four seeds", [])
    row("Four seeds", "met" if any("release rule: committed seed" in line for line in rule) else "not met",
        "; ".join(line for line in rule if line.startswith("release rule")) or "release rule not met", "seeds")

    # release cases and bars
    cases = parts.get("release cases", [])
    if missing(cases):
        row("Release cases", "not run", "no case results", "release_cases")
    else:
        verdicts = [line.split()[:2] for line in cases if re.match(r"(PASS|FAIL) ", line)]
        failed = [name for verdict, name in verdicts if verdict == "FAIL"]
        row("Release cases", f"{len(verdicts) - len(failed)} of {len(verdicts)} pass",
            "failed: " + ", ".join(f"`{name}`" for name in failed) if failed else "every release case passed")
        last = ""
        for line in cases:
            if line.strip().startswith("simulated"):
                last = line.strip()
            match = re.match(r"(PASS|FAIL) (bar_\w+)", line)
            if match:
                figures = re.findall(r"(\d+ frames offered|\d+ forwarded|\d+ punted|\d+ without copy|"
                                     r"full misses \d+|worst bounded latency [\d.]+ us)", last)
                row(f"Bar `{match.group(2)}`", "met" if match.group(1) == "PASS" else "not met",
                    ", ".join(figures) or "no figures")
                last = ""

    coverage = parts.get("coverage", [])
    total = next((line for line in coverage if line.startswith("total")), None)
    if total:
        units = [line.split() for line in coverage if re.match(r"[a-z_, ]+\s+\d+\s+\d+\s+[\d.]+%$", line)
                 and not line.startswith(("total", "unit"))]
        lowest = min(units, key=lambda u: float(u[-1].rstrip("%")), default=None)
        share = total.split()[-1]
        figure = f"{share} of {number(total.split()[1])} RTL lines"
        if lowest:
            figure += f"; lowest unit {' '.join(lowest[:-3])} at {lowest[-1]}"
        row("Line coverage", "met" if any(line.startswith("coverage: pass") for line in coverage) else "not met",
            figure, "coverage")
    else:
        row("Line coverage", "not run", "no coverage table", "coverage")

    netlist = parts.get("netlist smoke test", [])
    verdict = next((line for line in netlist if re.match(r"(PASS|FAIL) ", line)), None)
    row("Netlist smoke test", "pass" if verdict and verdict.startswith("PASS") else "fail",
        next((line.strip() for line in netlist if line.strip().startswith("simulated")), "no result"), "netlist")

    pll = parts.get("pll loop settings", [])
    row("PLL loop settings", "met" if steps.get("pll") == "pass" and not missing(pll) else "not met",
        next((line for line in pll if line.startswith("check_pll")), "no result"), "pll")

    images = parts.get("images", [])
    regions = [line.split() for line in images if line.startswith(("golden", "field"))]
    row("Flash images", "pass" if any(line == "images: pass" for line in images) else "fail",
        "; ".join(f"{r[0]} {number(r[3])} bytes at {r[1][2:]}, boot {r[5]}" for r in regions) or "no images",
        "images")

    icarus = parts.get("four-state run", [])
    row("Four-state run", "pass" if steps.get("icarus") == "pass" else "fail",
        "; ".join(line.strip() for line in icarus[-2:]) or "no result", "icarus")

    print("\n".join(rows))


if __name__ == "__main__":
    main()
