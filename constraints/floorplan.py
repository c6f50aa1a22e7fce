# floorplan for nextpnr-ecp5, run with --pre-place; tile coordinates x 0-126 (left to right), y 0-95 (top to bottom)
# block RAM rows are at y 22, 46, 70 and 82
# The MACs had regions beside their banks as well. With them the static
# placer's final strict legalisation did not end within 40 minutes on the
# netlists from commit e11bde5 on, and with the SRAM region alone it does,
# so the MACs are placed freely.
import re

REGIONS = {
    # the SRAM controller along the right edge, by banks 2 and 3
    "sram": (106, 12, 125, 86, r"u_core\.u_sram_ctrl\."),
}

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

patterns = {}
for region, (x0, y0, x1, y1, pattern) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    patterns[region] = re.compile(pattern)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    for region, pattern in patterns.items():
        if pattern.match(name):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in region {region}")
    if count == 0:
        raise RuntimeError(f"floorplan region {region} matched no cell")
