#!/usr/bin/env python3
"""Judges the ports of one clock of a unit against the boundary rule.

port_judge.py RUN_DIR CLOCK [IDLE_INPUT...]
RUN_DIR holds the unit's synthesized netlist (UNIT.json). Only flops and
memories on CLOCK count as ends, so the ports of the unit's other clocks are
left out. Prints the levels of every judged port and exits 1 when one breaks
the rule or when an input port other than the IDLE_INPUT ports drives
nothing, which means that synthesis took away the logic behind it.
"""
import os
import sys

from ooc_judge import boundary_breaks, fail, load_netlist, port_levels


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run_dir, clock, idle = sys.argv[1], sys.argv[2], sys.argv[3:]
    unit = os.path.basename(os.path.normpath(run_dir))
    module = load_netlist(run_dir, unit)
    sys.setrecursionlimit(200000)

    loaded = set()
    for cell in module["cells"].values():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                loaded.update(cell["connections"][port])
    unused = [name for name, port in module["ports"].items()
              if port["direction"] == "input" and name not in idle and not loaded.intersection(port["bits"])]

    into_flops, from_flops, through, clock_loads, _ = port_levels(module, clock, own_clock_only=True)
    print(f"ports of {unit} on '{clock}', LUT levels to or from its flops")
    for port, levels in sorted(into_flops.items()):
        print(f"in        {port:<16} {levels}")
    for port, levels in sorted(from_flops.items()):
        print(f"out       {port:<16} {levels}")
    breaks = boundary_breaks(into_flops, from_flops, through)
    for line in breaks:
        print(f"boundary  {line}")
    for name in unused:
        print(f"unused    input {name} drives nothing")
    for load in clock_loads:
        print(f"clock     '{clock}' reaches {load}")

    if not into_flops:
        fail(f"no input of {unit} reaches a flop on '{clock}'")
    if breaks or unused or clock_loads:
        fail(f"{unit} on '{clock}': {len(breaks)} port paths over the boundary rule, "
             f"{len(unused)} inputs that drive nothing, {len(clock_loads)} clock pins used as data")
    print(f"ooc: PASS {unit} ports on '{clock}' within the boundary rule")


if __name__ == "__main__":
    main()
