#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLASH_RTL = ROOT / "rtl/supervisor/supervisor_flash.sv"
FLASH_BYTES = 16 << 20
DEVICE = "LFE5U-85F"
DEVICE_ID = 0x41113043
DEVICE_FRAMES = 13294
FRAME_BYTES = 1136 // 8
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])

# bitstream commands ahead of the frame data, with the bytes that follow each
COMMANDS = {
    0x3B: 3,
    0xE2: 7,
    0x22: 7,
    0x46: 3,
    0x79: 3,
    0x02: 11,
    0xC2: 7,
}
UNCOMPRESSED_FRAMES = 0x82
COMPRESSED_FRAMES = 0xB8
MULTIBOOT = 1 << 20


def fail(text):
    sys.exit(f"flash_image: {text}")


def layout():
    # the golden region ends where the supervisor's write protection ends, and
    # the field region has the same size right behind it
    match = re.search(r"GOLDEN_END\s*=\s*24'h([0-9A-Fa-f_]+)", FLASH_RTL.read_text())
    if not match:
        fail(f"no GOLDEN_END in {FLASH_RTL.relative_to(ROOT)}")
    golden_end = int(match.group(1).replace("_", ""), 16)
    if golden_end == 0 or golden_end % 0x10000 or 2 * golden_end > FLASH_BYTES:
        fail(f"GOLDEN_END {golden_end:#x} is not a block boundary in the lower half of the flash")
    return {"golden": (0, golden_end), "field": (golden_end, 2 * golden_end)}


def database():
    ecppack = shutil.which("ecppack")
    if not ecppack:
        fail("ecppack is not on PATH")
    folder = Path(ecppack).resolve().parent.parent / "share/trellis/database/ECP5"
    if not folder.is_dir():
        fail(f"no Trellis database at {folder}")
    return folder


def boot_address_bits():
    """Frame and bit of each BOOTADDR bit, least significant first, from the Trellis database."""
    folder = database()
    grid = json.loads((folder / DEVICE / "tilegrid.json").read_text())
    tiles = [tile for tile in grid.values() if tile["type"] == "EFB1_PICB1"]
    if len(tiles) != 1:
        fail(f"expected one EFB1_PICB1 tile in the {DEVICE} tile grid, found {len(tiles)}")
    text = (folder / "tiledata/EFB1_PICB1/bits.db").read_text()
    match = re.search(r"^\.config BOOTADDR \d+\n((?:F\d+B\d+\n)+)", text, re.M)
    if not match:
        fail("no BOOTADDR word in the EFB1_PICB1 bit database")
    bits = []
    for frame, bit in re.findall(r"F(\d+)B(\d+)", match.group(1)):
        bits.append((tiles[0]["start_frame"] + int(frame), tiles[0]["start_bit"] + int(bit)))
    return bits


def parse(data, name):
    """Device ID and boot address of one uncompressed bitstream."""
    if data[:2] != b"\xff\x00":
        fail(f"{name}: not an ECP5 bitstream (no 0xFF 0x00 header)")
    start = data.find(PREAMBLE)
    if start < 0:
        fail(f"{name}: no preamble")
    position = start + len(PREAMBLE)
    device_id = None
    control = None
    while position < len(data) and data[position] != UNCOMPRESSED_FRAMES:
        command = data[position]
        if command == 0xFF:
            position += 1
            continue
        if command == COMPRESSED_FRAMES:
            fail(f"{name}: compressed frame data, which this check cannot read")
        if command not in COMMANDS:
            fail(f"{name}: unknown command {command:#04x} at offset {position:#x} ahead of the frame data")
        body = data[position + 1:position + 1 + COMMANDS[command]]
        if command == 0xE2:
            device_id = int.from_bytes(body[3:7], "big")
        if command == 0x22:
            control = int.from_bytes(body[3:7], "big")
        position += 1 + COMMANDS[command]
    if position >= len(data):
        fail(f"{name}: no frame data")
    if device_id is None:
        fail(f"{name}: no device ID ahead of the frame data")
    if device_id != DEVICE_ID:
        return device_id, None
    if control is None:
        fail(f"{name}: no control register 0 ahead of the frame data")

    # frames follow the command in reverse order, each with its CRC and dummy bytes
    settings = data[position + 1:position + 4]
    dummy = settings[0] & 0x0F
    frames = (settings[1] << 8) | settings[2]
    if frames != DEVICE_FRAMES:
        fail(f"{name}: {frames} frames, expected {DEVICE_FRAMES}")
    stride = FRAME_BYTES + 2 + dummy
    first = position + 4
    if first + frames * stride > len(data):
        fail(f"{name}: frame data cut short")
    word = 0
    for index, (frame, bit) in enumerate(boot_address_bits()):
        offset = first + (frames - 1 - frame) * stride + FRAME_BYTES - 1 - bit // 8
        word |= ((data[offset] >> (bit % 8)) & 1) << index
    boot = word << 16 if control & MULTIBOOT else None
    return device_id, boot


def join(arguments):
    regions = layout()
    flash = bytearray()
    for name, path in (("golden", arguments.golden), ("field", arguments.field)):
        data = Path(path).read_bytes()
        start = regions[name][0]
        flash.extend(b"\xff" * max(0, start + len(data) - len(flash)))
        flash[start:start + len(data)] = data
    Path(arguments.output).write_bytes(bytes(flash))
    print(f"flash image {arguments.output}: {len(flash)} bytes")


def check(arguments):
    regions = layout()
    flash = Path(arguments.flash).read_bytes()
    expected_boot = {"golden": regions["field"][0], "field": None}
    errors = []
    print(f"{'region':8} {'start':>8} {'end':>8} {'image':>9} {'device ID':>10} {'boot':>8}")
    for name, path in (("golden", arguments.golden), ("field", arguments.field)):
        start, end = regions[name]
        data = Path(path).read_bytes()
        device_id, boot = parse(data, path)
        boot_text = f"{boot:06x}" if boot is not None else "none"
        print(f"{name:8} {start:08x} {end:08x} {len(data):9} {device_id:#010x} {boot_text:>8}")
        if start + len(data) > end:
            errors.append(f"{name} image of {len(data)} bytes overruns its region of {end - start} bytes")
        if flash[start:start + len(data)] != data:
            errors.append(f"{name} image is not intact at {start:06x} in the flash image")
        if device_id != DEVICE_ID:
            errors.append(f"{name} image names device ID {device_id:#010x}, not {DEVICE_ID:#010x} ({DEVICE})")
        if boot != expected_boot[name]:
            want = f"{expected_boot[name]:06x}" if expected_boot[name] is not None else "none"
            errors.append(f"{name} image boots to {boot_text}, expected {want}")
    for text in errors:
        print(f"FAIL {text}")
    if errors:
        sys.exit(1)
    print("images: pass")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("field-start")
    joined = commands.add_parser("join")
    joined.add_argument("golden")
    joined.add_argument("field")
    joined.add_argument("output")
    checked = commands.add_parser("check")
    checked.add_argument("golden")
    checked.add_argument("field")
    checked.add_argument("flash")
    arguments = parser.parse_args()
    if arguments.command == "field-start":
        print(f"{layout()['field'][0]:#x}")
    elif arguments.command == "join":
        join(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
