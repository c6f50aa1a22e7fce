#!/usr/bin/env python3
"""Check the pin and bank plan against the device database and write the LPF.

Usage: scripts/pinplan.py [--plan FILE] [--top FILE] [--check]

The Trellis iodb.json is found through $TRELLIS_IODB (the file), $TRELLIS_DB
(the database folder) or the Trellis install next to ecppack. Without
--check the script writes constraints/flatey.lpf and doc/pins_table.rst;
with --check it writes nothing and fails if either differs from the plan.
"""

import argparse
import csv
import json
import os
import re
import shutil
import sys
from collections import defaultdict

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BANK_VCCIO = {0: "2.5", 1: "2.5", 6: "2.5", 7: "2.5", 2: "1.8", 3: "1.8", 4: "3.3", 8: "3.3"}
IO_VCCIO = {"LVCMOS25": "2.5", "LVCMOS33": "3.3", "SSTL18_I": "1.8"}
# Trellis sets a drive strength only on 3.3 V pins, the others keep the default
DRIVES = {"LVCMOS25": set(), "LVCMOS33": {"4", "8", "12", "16"}, "SSTL18_I": set()}
TERMINATIONS = {"LVCMOS25": {"NONE", "UP", "DOWN"}, "LVCMOS33": {"NONE", "UP", "DOWN"}, "SSTL18_I": {"OFF"}}
PORT_BANK = {0: 7, 1: 6, 2: 1, 3: 1, 4: 0}
MDIO_BANK = {0: 6, 1: 0}
FLASH_FUNCTION = {
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "D0/MOSI",
    "flash_miso": "D1/MISO",
    "flash_wp_n": "D2/IO2",
    "flash_hold_n": "D3/IO3",
}
COLUMNS = ["signal", "interface", "bank", "pin", "io_type", "drive", "slew", "termination"]

# interface sections of the LPF, in order, with the clock each one runs on
SECTIONS = [
    ("clock", "reference clock, 25 MHz oscillator on a PLL input (clk_ref, PLL A and B)"),
] + [
    item
    for port in range(5)
    for item in (
        (f"rgmii{port} receive", f"port {port} receive, sampled on its own RXC (rgmii_rxc[{port}])"),
        (f"rgmii{port} transmit", f"port {port} transmit, clk_tx and clk_tx90 (PLL A, derived by nextpnr)"),
    )
] + [
    ("phy management", "PHY resets and MDIO buses (clk_ref)"),
    ("sram command", "SRAM clock, address and control (clk_sram, PLL A, derived by nextpnr)"),
    ("sram data", "SRAM data, driven and captured on clk_sram (PLL A, derived by nextpnr)"),
    ("flash", "SPI flash on the configuration pins (clk_ref, SCK through USRMCLK)"),
    ("reboot", "reboot output to PROGRAMN (clk_ref)"),
]

RXC_MHZ = 125
REF_MHZ = 25


def fail(message):
    print(f"pinplan: {message}", file=sys.stderr)
    sys.exit(2)


def find_iodb():
    path = os.environ.get("TRELLIS_IODB")
    if not path:
        database = os.environ.get("TRELLIS_DB")
        if not database:
            ecppack = shutil.which("ecppack")
            if ecppack is None:
                fail("no Trellis database: set TRELLIS_IODB or TRELLIS_DB, or put ecppack on PATH")
            database = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))),
                                    "share", "trellis", "database")
        path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(path):
        fail(f"Trellis iodb.json not found at {path}")
    return path


def load_pins(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        fail(f"package {PACKAGE} missing from {iodb_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        meta = metadata.get((location["row"], location["col"], location["pio"]))
        if meta is None:
            fail(f"pin {pin} of {PACKAGE} has no PIO metadata in {iodb_path}")
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return pins


def load_ports(top_path):
    """Top-level ports of the given module file, one entry per bit."""
    if not os.path.isfile(top_path):
        fail(f"top-level file {top_path} not found")
    with open(top_path) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module header found in {top_path}")
    ports = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*,?\s*$")
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        match = declaration.match(line)
        if match is None:
            fail(f"cannot parse port declaration '{line.strip()}' in {top_path}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"no ports found in {top_path}")
    return ports


def load_plan(plan_path):
    if not os.path.isfile(plan_path):
        fail(f"plan {plan_path} not found")
    with open(plan_path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{plan_path}: columns must be {','.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{plan_path}:{number}: wrong number of fields")
            row = {key: value.strip() for key, value in row.items()}
            row["line"] = number
            rows.append(row)
    return rows


def split_signal(signal):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
    if match is None:
        return signal, None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def check(rows, pins, ports):
    errors = []

    def error(row, message):
        errors.append(f"line {row['line']} ({row['signal']}): {message}")

    seen_signals = defaultdict(list)
    seen_pins = defaultdict(list)
    known_interfaces = {name for name, _ in SECTIONS}

    for row in rows:
        signal = row["signal"]
        seen_signals[signal].append(row)
        seen_pins[row["pin"]].append(row)

        if signal not in ports:
            error(row, "not a top-level port")
        if row["interface"] not in known_interfaces:
            error(row, f"unknown interface '{row['interface']}'")

        # pin and bank from the database
        if not row["bank"].isdigit():
            error(row, f"bank '{row['bank']}' is not a number")
            continue
        bank = int(row["bank"])
        pin = pins.get(row["pin"])
        if pin is None:
            error(row, f"pin {row['pin']} does not exist in {PACKAGE}")
            continue
        if pin["bank"] != bank:
            error(row, f"pin {row['pin']} is in bank {pin['bank']}, not bank {bank}")
        function = pin["function"]
        if function.startswith("VREF"):
            error(row, f"pin {row['pin']} is {function}, kept for the bank reference voltage")

        # I/O standard against the bank voltage
        io_type = row["io_type"]
        if io_type not in IO_VCCIO:
            error(row, f"I/O standard '{io_type}' is not one of {', '.join(sorted(IO_VCCIO))}")
            continue
        if bank not in BANK_VCCIO:
            error(row, f"bank {bank} has no planned VCCIO")
        elif IO_VCCIO[io_type] != BANK_VCCIO[bank]:
            error(row, f"{io_type} needs {IO_VCCIO[io_type]} V, bank {bank} is at {BANK_VCCIO[bank]} V")

        # drive, slew and termination
        output = ports.get(signal, "input") != "input"
        takes_drive = output and bool(DRIVES[io_type])
        takes_slew = output and io_type.startswith("LVCMOS")
        if takes_drive and row["drive"] not in DRIVES[io_type]:
            error(row, f"drive '{row['drive']}' is not one of {', '.join(sorted(DRIVES[io_type], key=int))} mA")
        if not takes_drive and row["drive"]:
            error(row, "drive given for a pin that takes none")
        if takes_slew and row["slew"] not in ("FAST", "SLOW"):
            error(row, f"slew '{row['slew']}' must be FAST or SLOW")
        if not takes_slew and row["slew"]:
            error(row, "slew given for a pin that takes none")
        if row["termination"] not in TERMINATIONS[io_type]:
            error(row, f"termination '{row['termination']}' is not one of "
                       f"{', '.join(sorted(TERMINATIONS[io_type]))} for {io_type}")

        # placement rules of the board
        base, index = split_signal(signal)
        if base.startswith("rgmii_"):
            port = index // 4 if base in ("rgmii_rxd", "rgmii_txd") else index
            if PORT_BANK.get(port) != bank:
                error(row, f"port {port} belongs in bank {PORT_BANK.get(port)}")
            if io_type != "LVCMOS25":
                error(row, "RGMII pins are LVCMOS25")
            if base == "rgmii_rxc" and not re.match(r"PCLK[TC]\d", function):
                error(row, f"RXC needs a PCLK pin of bank {bank}, {row['pin']} is '{function}'")
        elif base == "phy_reset_n":
            if PORT_BANK.get(index) != bank:
                error(row, f"PHY reset of port {index} belongs in bank {PORT_BANK.get(index)}")
        elif base in ("mdc", "mdio"):
            if MDIO_BANK.get(index) != bank:
                error(row, f"MDIO bus {index} belongs in bank {MDIO_BANK.get(index)}")
        elif base == "clk_25m":
            if bank != 0 or not re.match(r"\w+_GPLL\d[TC]_IN", function):
                error(row, f"the oscillator needs a PLL input pin of bank 0, {row['pin']} is '{function}'")
        elif base.startswith("sram_"):
            if bank not in (2, 3):
                error(row, "the SRAM belongs in banks 2 and 3")
            if io_type != "SSTL18_I":
                error(row, "the SRAM pins are SSTL18_I, the 1.8 V referenced standard facing the HSTL-18 part")
        elif base in FLASH_FUNCTION:
            if bank != 8 or FLASH_FUNCTION[base] not in function:
                error(row, f"needs the {FLASH_FUNCTION[base]} configuration pin of bank 8, "
                           f"{row['pin']} is '{function}'")
        elif base == "reboot_n":
            if bank != 4:
                error(row, "the reboot output belongs in bank 4")

    for signal, listed in seen_signals.items():
        if len(listed) > 1:
            errors.append(f"{signal}: listed {len(listed)} times (lines "
                          f"{', '.join(str(r['line']) for r in listed)})")
    for pin, listed in seen_pins.items():
        if len(listed) > 1:
            errors.append(f"pin {pin}: used by {', '.join(r['signal'] for r in listed)}")
    for signal in ports:
        if signal not in seen_signals:
            errors.append(f"{signal}: top-level port has no pin")
    return errors


def attributes(row):
    parts = [f"IO_TYPE={row['io_type']}"]
    if row["drive"]:
        parts.append(f"DRIVE={row['drive']}")
    if row["slew"]:
        parts.append(f"SLEWRATE={row['slew']}")
    parts.append(f"PULLMODE={'NONE' if row['termination'] == 'OFF' else row['termination']}")
    return " ".join(parts)


def render_lpf(rows):
    lines = [
        "# generated by scripts/pinplan.py from constraints/pinplan.csv, do not edit",
        "",
        "# configuration and bank voltages",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;",
    ]
    for bank in sorted(BANK_VCCIO):
        lines.append(f"BANK {bank} VCCIO {BANK_VCCIO[bank]} V;")
    lines.append("# VREF of banks 2 and 3 is on their VREF1 pins, which nextpnr takes by itself")
    for name, title in SECTIONS:
        section = [row for row in rows if row["interface"] == name]
        if not section:
            continue
        lines += ["", f"# {title}"]
        for row in section:
            lines.append(f"LOCATE COMP \"{row['signal']}\" SITE \"{row['pin']}\";")
            lines.append(f"IOBUF PORT \"{row['signal']}\" {attributes(row)};")
        for row in section:
            if row["signal"] == "clk_25m":
                lines.append(f"FREQUENCY PORT \"clk_25m\" {REF_MHZ} MHZ;")
            elif row["signal"].startswith("rgmii_rxc["):
                lines.append(f"FREQUENCY PORT \"{row['signal']}\" {RXC_MHZ} MHZ;")
    return "\n".join(lines) + "\n"


def render_table(rows, pins):
    header = ["Signal", "Bank", "Pin", "Pin function", "I/O standard", "Drive (mA)", "Slew", "Pull"]
    body = []
    for name, _ in SECTIONS:
        for row in rows:
            if row["interface"] == name:
                body.append([row["signal"], row["bank"], row["pin"], pins[row["pin"]]["function"] or "",
                             row["io_type"], row["drive"], row["slew"], row["termination"]])
    widths = [max(len(header[i]), *(len(line[i]) for line in body)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [".. generated by scripts/pinplan.py from constraints/pinplan.csv, do not edit", "",
           "Pin table", "=========", "",
           "One row per top-level port bit, in the order of the constraint file. Pull is the "
           "pull-up or pull-down of an LVCMOS pin, OFF marks an SSTL pin without on-die termination.", "",
           rule, format_line(header), rule]
    out += [format_line(line) for line in body]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="check the pin plan and write the LPF")
    parser.add_argument("--plan", default=os.path.join(REPO, "constraints", "pinplan.csv"))
    parser.add_argument("--top", default=os.path.join(REPO, "rtl", "flatey_top.sv"))
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "flatey.lpf"))
    parser.add_argument("--table", default=os.path.join(REPO, "doc", "pins_table.rst"))
    parser.add_argument("--check", action="store_true", help="write nothing, fail if the outputs are stale")
    args = parser.parse_args()

    pins = load_pins(find_iodb())
    ports = load_ports(args.top)
    rows = load_plan(args.plan)

    errors = check(rows, pins, ports)
    if errors:
        for message in errors:
            print(f"pinplan: {message}", file=sys.stderr)
        print(f"pinplan: FAIL, {len(errors)} errors in {args.plan}", file=sys.stderr)
        return 1

    outputs = {args.lpf: render_lpf(rows), args.table: render_table(rows, pins)}
    if args.check:
        stale = [path for path, text in outputs.items()
                 if not os.path.isfile(path) or open(path).read() != text]
        if stale:
            print(f"pinplan: FAIL, stale: {', '.join(stale)}", file=sys.stderr)
            return 1
    else:
        for path, text in outputs.items():
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
    banks = sorted({int(row["bank"]) for row in rows})
    print(f"pinplan: PASS, {len(rows)} pins in banks {', '.join(map(str, banks))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
