# floorplan for nextpnr-ecp5, run with --pre-place; tile coordinates x 0-126 (left to right), y 0-95 (top to bottom)
# block RAM rows are at y 22, 46, 70 and 82
import collections
import re

# The static placer solves without regions and only applies them when it
# legalises, by sampling tiles around each cell's solved position. A region
# must therefore lie where its cells land anyway, as the SRAM controller's
# does beside its pins. The MAC regions of earlier runs did not, and the
# legalisation stalled on them.
REGIONS = {
    # the SRAM controller along the right edge, by banks 2 and 3
    "sram": (106, 12, 125, 86, r"u_core\.u_sram_ctrl\."),
}

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
PORTS = 5

bels = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in PLACEABLE:
        loc = ctx.getBelLocation(bel)
        bels[kind].append((loc.x, loc.y, loc.z, str(bel)))

# regions, with their cells checked against the bels they hold
patterns = {}
for region, (x0, y0, x1, y1, pattern) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    patterns[region] = re.compile(pattern)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

counts = {region: collections.Counter() for region in REGIONS}
for name, cell in cells.items():
    if cell.type not in PLACEABLE:
        continue
    for region, pattern in patterns.items():
        if pattern.match(name):
            ctx.constrainCellToRegion(name, region)
            counts[region][cell.type] += 1
            break

for region, (x0, y0, x1, y1, _) in REGIONS.items():
    if not counts[region]:
        raise RuntimeError(f"floorplan region {region} matched no cell")
    for kind, used in sorted(counts[region].items()):
        room = sum(1 for x, y, _, _ in bels[kind] if x0 <= x <= x1 and y0 <= y <= y1)
        print(f"floorplan: region {region} {kind} {used} of {room}")
        # leave the legaliser room for control sets and carry chains
        if used > 0.7 * room:
            raise RuntimeError(f"floorplan region {region} needs {used} {kind} of its {room}")

# The reset of each TXC generator crosses from clk_tx to the falling edge of
# clk_tx90 within 5.5 ns. Both flops of that crossing are fixed beside the
# TXC pad, each in its own logic tile, because every flop of a tile shares
# one clock and one set/reset signal.
free_flops = collections.defaultdict(list)
for x, y, z, name in bels["TRELLIS_FF"]:
    free_flops[(x, y)].append((z, name))


def nearest_tile(x, y):
    return min(free_flops, key=lambda t: (abs(t[0] - x) + abs(t[1] - y), t))


def flops_named(prefix):
    return sorted(name for name, cell in cells.items()
                  if cell.type == "TRELLIS_FF" and name.startswith(prefix))


for port in range(PORTS):
    # the packer keeps the LPF site of each pad as its BEL attribute
    pad_bel = None
    pad = cells.get(f"rgmii_txc[{port}]$tr_io")
    if pad is not None:
        for attr in pad.attrs:
            if attr.first == "BEL":
                pad_bel = str(attr.second)
    if pad_bel is None:
        raise RuntimeError(f"floorplan: TXC pad of port {port} is not placed")
    pad_x, pad_y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", pad_bel).groups())
    prefix = f"u_core.g_port[{port}].u_rgmii_mac.u_txc."
    for flop in ("rst_near", "rst_fall"):
        tile = nearest_tile(pad_x, pad_y)
        slot = sorted(free_flops.pop(tile))[0][1]
        found = flops_named(prefix + flop)
        if len(found) != 1:
            raise RuntimeError(f"floorplan: expected one flop {prefix}{flop}, found {found}")
        cells[found[0]].setAttr("BEL", slot)
        print(f"floorplan: {found[0]} at {slot}, pad at X{pad_x}/Y{pad_y}")

# The core and SRAM reset levels cross from clk_ref to their synchronizers
# within 8 ns. Each level flop and the flops of its synchronizer are fixed in
# two neighbouring tiles, the synchronizer in one tile because its flops share
# their clock and set. The SRAM pair sits at the west edge of the SRAM
# controller's region, which its reset feeds, and the core pair in the middle
# of the device, among the twelve unit copies of rst_core.
LEVEL_PAIRS = {
    "sram": ("u_supervisor.sram_level", "u_supervisor.u_sram_reset.chain", (104, 48)),
    "core": ("u_supervisor.core_level", "u_supervisor.u_core_reset.chain", (63, 47)),
}

for domain, (level, chain, (anchor_x, anchor_y)) in LEVEL_PAIRS.items():
    level_cells = flops_named(level)
    chain_cells = flops_named(chain)
    if len(level_cells) != 1 or not 1 <= len(chain_cells) <= 3:
        raise RuntimeError(f"floorplan: {domain} reset expects one flop {level} and up to three "
                           f"{chain}, found {level_cells} and {chain_cells}")
    chain_tile = nearest_tile(anchor_x, anchor_y)
    slots = sorted(free_flops.pop(chain_tile))
    for name, (_, slot) in zip(chain_cells, slots):
        cells[name].setAttr("BEL", slot)
        print(f"floorplan: {name} at {slot}")
    level_tile = nearest_tile(*chain_tile)
    slot = sorted(free_flops.pop(level_tile))[0][1]
    cells[level_cells[0]].setAttr("BEL", slot)
    print(f"floorplan: {level_cells[0]} at {slot}")
