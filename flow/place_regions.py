# nextpnr pre-place script: constrain cells to the placement regions of constraints/place_regions.txt
# by the prefix of their names; only fabric cells are constrained, since I/O logic, edge clock
# and PLL cells go to their own sites beside the pins
import collections
import os

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
BLOCKS = {"DP16KD", "MULT18X18D", "ALU54B"}

path = os.environ.get("PLACE_REGIONS", "constraints/place_regions.txt")
prefixes = collections.defaultdict(list)
rectangles = collections.defaultdict(list)
order = []


def fail(message):
    raise RuntimeError(f"place_regions: {message}")


def span(text, where):
    try:
        low, high = (int(value) for value in text.split("-"))
    except ValueError:
        fail(f"{where}: range {text} does not parse")
    if low > high:
        fail(f"{where}: empty range {text}")
    return low, high


# region file
with open(path) as handle:
    for number, line in enumerate(handle, 1):
        where = f"{path}:{number}"
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        kind = text[0]
        if kind == "region" and len(text) == 3:
            name = text[1]
            if name not in order:
                order.append(name)
            prefixes[name].append(text[2])
        elif kind in ("logic", "blocks") and len(text) == 4:
            name = text[1]
            if name not in prefixes:
                fail(f"{where}: sites for {name} before its region line")
            x0, x1 = span(text[2], where)
            y0, y1 = span(text[3], where)
            rectangles[name].append((kind, x0, y0, x1, y1))
        else:
            fail(f"{where}: expected 'region NAME PREFIX' or 'logic|blocks NAME COLUMNS ROWS'")

if not order:
    fail(f"{path}: no region")
for name in order:
    if not rectangles[name]:
        fail(f"region {name} has no sites")

# sites of each region; a logic rectangle takes the slices of its tiles, a block rectangle the
# EBR and DSP sites whose anchor lies in it
owner = {}
members = []
supply = collections.Counter()
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in LOGIC:
        wanted = "logic"
    elif kind in BLOCKS:
        wanted = "blocks"
    else:
        continue
    location = ctx.getBelLocation(bel)
    for name in order:
        inside = any(site == wanted and x0 <= location.x <= x1 and y0 <= location.y <= y1
                     for site, x0, y0, x1, y1 in rectangles[name])
        if not inside:
            continue
        key = (location.x, location.y, location.z)
        if key in owner:
            fail(f"site X{location.x}/Y{location.y}/{location.z} lies in {owner[key]} and {name}")
        owner[key] = name
        members.append((bel, name))
        supply[(name, kind)] += 1

for name in order:
    ctx.createRectangularRegion(name, 1, 1, 0, 0)
for bel, name in members:
    ctx.addBelToRegion(name, bel)

# cells: the first region whose prefix matches and which has sites of the cell's kind
chosen = {}
homeless = collections.Counter()
for cell_name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in LOGIC and kind not in BLOCKS:
        continue
    text = str(cell_name)
    matched = False
    for name in order:
        if not any(text.startswith(prefix) for prefix in prefixes[name]):
            continue
        matched = True
        if supply[(name, kind)] == 0:
            continue
        chosen[text] = name
        break
    else:
        if matched:
            homeless[kind] += 1

if homeless:
    fail("cells whose prefix matches a region without sites of their kind: "
         + ", ".join(f"{count} {kind}" for kind, count in sorted(homeless.items())))


# carry chains, and a logic cell with the first flip-flop on its output's data inputs, are placed as
# one piece. The packer names the carry cells that it adds at the ends of a chain $nextpnr_CCU2C_N,
# and yosys names a cell after one of its nets, which may belong to another unit, so a piece could
# hold cells of two regions, which the placers never legalise. Every cell of a piece goes to the
# region that most of its cells have.
cells = {}
for cell_name, cell in ctx.cells:
    cells[str(cell_name)] = cell



def first_flip_flop(net):
    for user in net.users:
        if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
            return str(user.cell.name)
    return None


links = collections.defaultdict(set)
for text, cell in cells.items():
    kind = str(cell.type)
    for port_name, port in cell.ports:
        port_name = str(port_name)
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = str(net.driver.cell.name)
        if str(net.driver.cell.type) != "TRELLIS_COMB" or driver == text:
            continue
        if kind == "TRELLIS_COMB" and port_name == "FCI" or kind == "TRELLIS_FF" and port_name == "DI" \
                and first_flip_flop(net) == text:
            links[text].add(driver)
            links[driver].add(text)

visited = set()
joined = collections.Counter()
for text in links:
    if text in visited:
        continue
    piece = [text]
    visited.add(text)
    for member in piece:
        for other in links[member]:
            if other not in visited:
                visited.add(other)
                piece.append(other)
    votes = collections.Counter(chosen[member] for member in piece if member in chosen)
    if not votes:
        continue
    region = votes.most_common(1)[0][0]
    for member in piece:
        if chosen.get(member) != region:
            joined[(region, "free" if member not in chosen else "moved")] += 1
            chosen[member] = region

demand = collections.Counter()
for text, name in chosen.items():
    ctx.constrainCellToRegion(cells[text].name, name)
    demand[(name, str(cells[text].type))] += 1
for (name, how), count in sorted(joined.items()):
    print(f"place_regions: {name}: {count} {how} cells join their carry chain or flip-flop")

# a region with fewer sites than its cells need is never legalised, and the placer then runs
# without end, so such a region stops the run here. A distributed RAM write port leaves the two
# LUT4 of its slice unused, so it counts as two logic cells.
short = []
for name in order:
    cells = sum(demand[(name, kind)] for kind in LOGIC | BLOCKS)
    if cells == 0:
        fail(f"region {name} matched no cell ({' '.join(prefixes[name])})")
    logic = demand[(name, "TRELLIS_COMB")] + 2 * demand[(name, "TRELLIS_RAMW")]
    checks = [("logic cells", logic, supply[(name, "TRELLIS_COMB")]),
              ("TRELLIS_FF", demand[(name, "TRELLIS_FF")], supply[(name, "TRELLIS_FF")])]
    checks += [(kind, demand[(name, kind)], supply[(name, kind)]) for kind in sorted(BLOCKS)]
    for label, need, sites in checks:
        if need == 0:
            continue
        print(f"place_regions: {name}: {label} {need} of {sites} sites ({100.0 * need / sites:.0f} %)")
        if need > sites:
            short.append(f"{name} needs {need} {label} and holds {sites}")
if short:
    fail("; ".join(short))
