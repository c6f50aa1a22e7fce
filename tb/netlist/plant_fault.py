#!/usr/bin/env python3
# plants one fault in a copy of a Yosys Verilog netlist: --stuck NET gives the
# flip-flop that drives NET a constant 0 at its data input, --flip NET inverts
# the truth table of the LUT4 that drives NET
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--stuck", metavar="NET")
    fault.add_argument("--flip", metavar="NET")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    net = arguments.stuck or arguments.flip
    pin = "Q" if arguments.stuck else "Z"
    cell = "TRELLIS_FF" if arguments.stuck else "LUT4"
    instances = [m for m in re.finditer(r"^  (\w+) #\((.*?)^  \);\n", text, re.M | re.S)
                 if m.group(1) == cell and f".{pin}({net})" in m.group(0)]
    if len(instances) != 1:
        sys.exit(f"plant_fault: {len(instances)} {cell} cells drive {net}, expected one")
    instance = instances[0]
    body = instance.group(0)

    if arguments.stuck:
        faulty, count = re.subn(r"\.DI\([^\n]*\)(,?)\n", r".DI(1'h0)\1\n", body)
    else:
        def invert(match):
            return f".INIT(16'h{~int(match.group(1), 16) & 0xFFFF:04x})"
        faulty, count = re.subn(r"\.INIT\(16'h([0-9a-fA-F]+)\)", invert, body)
    if count != 1 or faulty == body:
        sys.exit(f"plant_fault: the {cell} cell driving {net} could not be changed")

    open(arguments.output, "w").write(text[:instance.start()] + faulty + text[instance.end():])
    name = re.search(r"\) (\S+) +\(", body)
    print(f"plant_fault: {cell} {name.group(1) if name else '?'} changed, driving {net}")


if __name__ == "__main__":
    main()
