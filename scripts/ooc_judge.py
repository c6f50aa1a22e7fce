#!/usr/bin/env python3
"""Judges an out-of-context run of one unit.

ooc_judge.py RUN_DIR CLOCK MHZ
RUN_DIR holds the unit's netlist (UNIT.json), nextpnr.log and report.json.
Prints the unit's figures, its critical path and every port over the
boundary rule, writes RUN_DIR/summary.json, and exits 1 when the clock misses
MHZ, a port breaks the rule, or anything it needs is missing.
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

# the boundary rule for every clk_core unit
INPUT_LEVELS = 1
OUTPUT_LEVELS = 0


def clock_pin(port):
    return port.startswith("CLK") or port == "WCK"


def port_levels(module, clock, own_clock_only=False):
    """Logic between the unit's ports and its flops, for every port. The run
    times neither side, so the full device must absorb these levels. With
    own_clock_only, flops and memories of other clocks count as neither end,
    so a unit with several clocks is judged on the ports of one."""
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

    def merge(into, source, step):
        for port, levels in source.items():
            if into.get(port, -1) < levels + step:
                into[port] = levels + step

    def depth(bit):
        # (levels from a flop, {input port: levels})
        if bit in memo:
            return memo[bit]
        if bit in visiting:
            fail(f"combinational loop through net bit {bit}")
        visiting.add(bit)
        if bit in inputs:
            result = (None, {inputs[bit]: 0})
        elif bit not in drivers:
            result = (None, {})
        else:
            name, out_port = drivers[bit]
            cell = module["cells"][name]
            if cell["type"] in SEQUENTIAL or (cell["type"] == "TRELLIS_DPR16X4" and out_port != "DO"):
                result = (0, {}) if judged(cell, out_port) else (None, {})
            else:
                from_flop, from_inputs = None, {}
                for port, direction in cell["port_directions"].items():
                    # distributed RAM data comes from its read address alone
                    if direction != "input" or (cell["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD")):
                        continue
                    # a carry chain counts once, where the path enters it
                    step = 0 if port == "CIN" else 1
                    for source in cell["connections"][port]:
                        if not isinstance(source, int):
                            continue
                        flop, entries = depth(source)
                        if flop is not None and (from_flop is None or flop + step > from_flop):
                            from_flop = flop + step
                        merge(from_inputs, entries, step)
                result = (from_flop, from_inputs)
        visiting.discard(bit)
        memo[bit] = result
        return result

    # the clock may reach clock pins only; any other load would be an untimed data path
    clock_bits = set(module["ports"][clock]["bits"]) if clock in module["ports"] else set()
    if not clock_bits:
        fail(f"netlist has no clock port '{clock}'")

    def judged(cell, port):
        if not own_clock_only:
            return True
        pins = [pin for pin in cell["connections"] if clock_pin(pin)]
        # each side of a block RAM has its own clock (DOA3 and CSA0 are side A)
        if cell["type"] == "DP16KD":
            pins = ["CLK" + port.rstrip("0123456789")[-1]]
        return any(bit in clock_bits for pin in pins for bit in cell["connections"].get(pin, []))

    clock_loads = []
    into_flops = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                if not isinstance(bit, int):
                    continue
                if bit in clock_bits and not clock_pin(port):
                    clock_loads.append(f"{name} port {port}")
                if clock_pin(port) or (cell["type"] not in SEQUENTIAL and cell["type"] != "TRELLIS_DPR16X4"):
                    continue
                if not judged(cell, port):
                    continue
                merge(into_flops, depth(bit)[1], 0)
    from_flops = {}
    through = {}
    ram_outputs = set()
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        for bit in port["bits"]:
            if not isinstance(bit, int):
                continue
            if bit in clock_bits:
                clock_loads.append(f"output port {name}")
            flop, entries = depth(bit)
            if flop is not None and from_flops.get(name, -1) < flop:
                from_flops[name] = flop
            for source, levels in entries.items():
                key = f"{source} to {name}"
                if through.get(key, -1) < levels:
                    through[key] = levels
            if bit in drivers and module["cells"][drivers[bit][0]]["type"] == "DP16KD":
                ram_outputs.add(name)
    return into_flops, from_flops, through, clock_loads, sorted(ram_outputs)


def deepest(levels):
    if not levels:
        return (0, "-")
    port = max(sorted(levels), key=lambda name: levels[name])
    return (levels[port], port)


def boundary_breaks(into_flops, from_flops, through):
    """Every port over the rule: one LUT level from an input to a flop, none
    from a flop to an output, and no path from an input to an output."""
    breaks = []
    for port, levels in sorted(into_flops.items(), key=lambda item: (-item[1], item[0])):
        if levels > INPUT_LEVELS:
            breaks.append(f"input to flop {levels} levels from {port}")
    for port, levels in sorted(from_flops.items(), key=lambda item: (-item[1], item[0])):
        if levels > OUTPUT_LEVELS:
            breaks.append(f"flop to output {levels} levels to {port}")
    for pair, levels in sorted(through.items(), key=lambda item: (-item[1], item[0])):
        breaks.append(f"input to output {levels} levels from {pair}")
    return breaks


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
    through_lines = []
    for step in path:
        for source in step.get("sources", []):
            line = re.match(r"rtl/[^:]+:\d+", source)
            if line and line.group(0) not in through_lines:
                through_lines.append(line.group(0))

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
        "through": through_lines,
    }
    into_flops, from_flops, through, clock_loads, ram_outputs = port_levels(module, clock)
    breaks = boundary_breaks(into_flops, from_flops, through)
    deepest_in, deepest_out, deepest_through = deepest(into_flops), deepest(from_flops), deepest(through)
    summary["input_levels"] = list(deepest_in)
    summary["output_levels"] = list(deepest_out)
    summary["input_output_levels"] = list(deepest_through)
    summary["boundary_breaks"] = breaks
    summary["clock_loads"] = clock_loads
    summary["block_ram_outputs"] = ram_outputs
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
    print(f"through   {' '.join(through_lines) or '-'}")
    print(f"ports     input to flop {deepest_in[0]} levels ({deepest_in[1]}), "
          f"flop to output {deepest_out[0]} ({deepest_out[1]}), "
          f"input to output {deepest_through[0]} ({deepest_through[1]}), none of them timed here")
    for line in breaks:
        print(f"boundary  {line}")
    for load in clock_loads:
        print(f"clock     '{clock}' reaches {load}")
    if ram_outputs:
        print(f"note      outputs straight from a block RAM, allowed but slow: {' '.join(ram_outputs)}")

    problems = []
    if achieved < target:
        problems.append(f"{unit} reaches {achieved:.2f} MHz, under its {target:.2f} MHz")
    if breaks:
        problems.append(f"{unit} has {len(breaks)} port paths over the boundary rule "
                        f"({INPUT_LEVELS} level in, {OUTPUT_LEVELS} out, no input to output)")
    if clock_loads:
        problems.append(f"{unit} uses its clock '{clock}' as data at {len(clock_loads)} pins")
    for problem in problems:
        print(f"ooc: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("ooc: PASS")


if __name__ == "__main__":
    main()
