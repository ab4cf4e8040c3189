# nextpnr pre-place script: constrain cells to the placement regions of constraints/place_regions.txt
# by the prefix of their names; only fabric cells are constrained, since I/O logic, edge clock
# and PLL cells go to their own sites beside the pins
import os

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

path = os.environ.get("PLACE_REGIONS", "constraints/place_regions.txt")
regions = []

with open(path) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) != 4:
            raise RuntimeError(f"place_regions: {path}:{number}: expected name, columns, rows and prefix")
        name, columns, rows, prefix = text
        x0, x1 = (int(value) for value in columns.split("-"))
        y0, y1 = (int(value) for value in rows.split("-"))
        if x0 > x1 or y0 > y1:
            raise RuntimeError(f"place_regions: {path}:{number}: empty region")
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        regions.append((name, prefix, [0]))

if not regions:
    raise RuntimeError(f"place_regions: {path}: no region")

for cell_name, cell in ctx.cells:
    if str(cell.type) not in FABRIC:
        continue
    text = str(cell_name)
    for name, prefix, count in regions:
        if text.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            count[0] += 1
            break

for name, prefix, count in regions:
    if count[0] == 0:
        raise RuntimeError(f"place_regions: region {name} matched no cell ({prefix})")
    print(f"place_regions: {name}: {count[0]} cells")
