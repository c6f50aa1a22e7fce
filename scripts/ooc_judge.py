#!/usr/bin/env python3
"""Judges an out-of-context run of one unit.

ooc_judge.py RUN_DIR CLOCK MHZ
RUN_DIR holds the unit's netlist (UNIT.json), nextpnr.log and report.json.
Prints the unit's figures and its critical path, writes RUN_DIR/summary.json,
and exits 1 when the clock misses MHZ or anything it needs is missing.
"""
import json
import os
import re
import sys

GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)_")


def fail(message):
    print(f"ooc: FAIL {message}")
    sys.exit(1)


def load_netlist(run_dir, unit):
    path = os.path.join(run_dir, unit + ".json")
    if not os.path.exists(path):
        fail(f"missing netlist {path}")
    with open(path) as f:
        modules = json.load(f)["modules"]
    if unit not in modules:
        fail(f"netlist {path} has no module {unit}")
    return modules[unit]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or GENERATED.search(name):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or len(label) < len(names[bit]):
                names[bit] = label
    return names


def rtl_source(cell):
    for part in cell["attributes"].get("src", "").split("|"):
        if part.startswith("rtl/"):
            return part
    return "no RTL line"


def endpoint(module, names, step_end):
    """The register or memory a path starts or ends at, by its RTL name."""
    cell_name = step_end["cell"]
    cell = module["cells"].get(cell_name)
    if cell is None:
        # cells made by packing have no netlist entry
        return f"{cell_name} port {step_end['port']}"
    # the flow names each flop after its register
    if cell["type"] == "TRELLIS_FF" and cell_name.endswith("\\TRELLIS_FF"):
        return f"{cell_name[:-len('TRELLIS_FF') - 1]} ({rtl_source(cell)})"
    if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in names:
        return f"{names[cell['connections']['Q'][0]]} ({rtl_source(cell)})"
    return f"{cell['type']} {cell_name} port {step_end['port']} ({rtl_source(cell)})"


SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B"}


def port_levels(module, clock):
    """Deepest logic between the unit's ports and its flops. The run times
    neither side, so the full device must absorb these levels."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, port)
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and name != clock:
            for bit in port["bits"]:
                inputs[bit] = name
    memo = {}
    visiting = set()

    def depth(bit):
        # (levels from a flop, levels from an input port and which port)
        if bit in memo:
            return memo[bit]
        if bit in visiting:
            fail(f"combinational loop through net bit {bit}")
        visiting.add(bit)
        if bit in inputs:
            result = (None, (0, inputs[bit]))
        elif bit not in drivers:
            result = (None, None)
        else:
            name, out_port = drivers[bit]
            cell = module["cells"][name]
            if cell["type"] in SEQUENTIAL or (cell["type"] == "TRELLIS_DPR16X4" and out_port != "DO"):
                result = (0, None)
            else:
                from_flop, from_input = None, None
                for port, direction in cell["port_directions"].items():
                    # distributed RAM data comes from its read address alone
                    if direction != "input" or (cell["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD")):
                        continue
                    # a carry chain counts once, where the path enters it
                    step = 0 if port == "CIN" else 1
                    for source in cell["connections"][port]:
                        if not isinstance(source, int):
                            continue
                        flop, entry = depth(source)
                        if flop is not None and (from_flop is None or flop + step > from_flop):
                            from_flop = flop + step
                        if entry is not None and (from_input is None or entry[0] + step > from_input[0]):
                            from_input = (entry[0] + step, entry[1])
                result = (from_flop, from_input)
        visiting.discard(bit)
        memo[bit] = result
        return result

    into_flops = (0, "-")
    for name, cell in module["cells"].items():
        if cell["type"] not in SEQUENTIAL and cell["type"] != "TRELLIS_DPR16X4":
            continue
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port.startswith("CLK") or port == "WCK":
                continue
            for bit in cell["connections"][port]:
                entry = depth(bit)[1] if isinstance(bit, int) else None
                if entry is not None and entry[0] > into_flops[0]:
                    into_flops = entry
    from_flops = (0, "-")
    through = (0, "-")
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        for bit in port["bits"]:
            if not isinstance(bit, int):
                continue
            flop, entry = depth(bit)
            if flop is not None and flop > from_flops[0]:
                from_flops = (flop, name)
            if entry is not None and entry[0] > through[0]:
                through = (entry[0], f"{entry[1]} to {name}")
    return into_flops, from_flops, through


def logic_levels(path):
    # a carry chain counts once, at the cell where the path enters it
    return sum(1 for step in path if step["type"] == "logic" and step["from"]["port"] != "FCI")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    run_dir, clock, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    unit = os.path.basename(os.path.normpath(run_dir))

    log_path = os.path.join(run_dir, "nextpnr.log")
    report_path = os.path.join(run_dir, "report.json")
    for path in (log_path, report_path):
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(log_path) as f:
        log = f.read()
    if "Program finished normally" not in log:
        fail(f"nextpnr did not finish normally, see {log_path}")
    with open(report_path) as f:
        report = json.load(f)
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            fail(f"report has no '{section}' section")

    # the clock must be the one constrained, at the target asked for
    if set(report["fmax"]) != {clock}:
        fail(f"report clocks {sorted(report['fmax'])}, expected only '{clock}'")
    figures = report["fmax"][clock]
    if abs(figures["constraint"] - target) > 0.1:
        fail(f"clock '{clock}' was constrained to {figures['constraint']:.2f} MHz, not {target:.2f} MHz")
    logged = re.findall(rf"Max frequency for clock '{re.escape(clock)}': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log)
    if not logged:
        fail(f"no final Max frequency line for '{clock}' in {log_path}")
    achieved = figures["achieved"]
    if abs(float(logged[-1][0]) - achieved) > 0.01:
        fail(f"log says {logged[-1][0]} MHz, report says {achieved:.2f} MHz")

    paths = [p for p in report["critical_paths"]
             if p["from"] == f"posedge {clock}" and p["to"] == f"posedge {clock}"]
    if len(paths) != 1 or not paths[0]["path"]:
        fail(f"report has no critical path for '{clock}'")
    path = paths[0]["path"]
    if path[0]["type"] != "clk-to-q" or path[-1]["type"] != "setup":
        fail("critical path does not run from a clock-to-out to a setup step")

    module = load_netlist(run_dir, unit)
    sys.setrecursionlimit(200000)
    names = bit_names(module)
    used = {cell: entry["used"] for cell, entry in report["utilization"].items()}
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        if cell not in used:
            fail(f"report utilization has no {cell} count")
    logic_ns = sum(s["delay"] for s in path if s["type"] in ("clk-to-q", "logic", "setup"))
    routing_ns = sum(s["delay"] for s in path if s["type"] == "routing")
    longest = max((s for s in path if s["type"] == "routing"), key=lambda s: s["delay"])
    through = []
    for step in path:
        for source in step.get("sources", []):
            line = re.match(r"rtl/[^:]+:\d+", source)
            if line and line.group(0) not in through:
                through.append(line.group(0))

    summary = {
        "unit": unit,
        "clock": clock,
        "target_mhz": round(target, 2),
        "fmax_mhz": round(achieved, 2),
        "luts": used["TRELLIS_COMB"],
        "ffs": used["TRELLIS_FF"],
        "brams": used["DP16KD"],
        "ramw": used["TRELLIS_RAMW"],
        "multipliers": used["MULT18X18D"],
        "path_ns": round(logic_ns + routing_ns, 2),
        "logic_ns": round(logic_ns, 2),
        "routing_ns": round(routing_ns, 2),
        "levels": logic_levels(path),
        "start": endpoint(module, names, path[0]["from"]),
        "end": endpoint(module, names, path[-1]["to"]),
        "longest_net": f"{longest['delay']:.2f} ns {tuple(longest['from']['loc'])} -> {tuple(longest['to']['loc'])}",
        "through": through,
    }
    into_flops, from_flops, port_to_port = port_levels(module, clock)
    summary["input_levels"] = list(into_flops)
    summary["output_levels"] = list(from_flops)
    summary["input_output_levels"] = list(port_to_port)
    with open(os.path.join(run_dir, "summary.json"), "w") as f:
        json.dump(summary, f, indent=1)

    print(f"unit      {unit}")
    print(f"fmax      {achieved:.2f} MHz on '{clock}' against {target:.2f} MHz")
    print(f"cells     {summary['luts']} LUT  {summary['ffs']} FF  {summary['brams']} DP16KD  "
          f"{summary['ramw']} RAMW  {summary['multipliers']} MULT18")
    print(f"path      {summary['path_ns']:.2f} ns ({summary['logic_ns']:.2f} logic, "
          f"{summary['routing_ns']:.2f} routing), {summary['levels']} levels")
    print(f"from      {summary['start']}")
    print(f"to        {summary['end']}")
    print(f"longest   {summary['longest_net']}")
    print(f"through   {' '.join(through) or '-'}")
    print(f"ports     input to flop {into_flops[0]} levels ({into_flops[1]}), "
          f"flop to output {from_flops[0]} ({from_flops[1]}), "
          f"input to output {port_to_port[0]} ({port_to_port[1]}), none of them timed here")
    if achieved < target:
        fail(f"{unit} reaches {achieved:.2f} MHz, under its {target:.2f} MHz")
    print("ooc: PASS")


if __name__ == "__main__":
    main()
