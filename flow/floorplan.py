import os

# nextpnr --pre-place script: a region per unit along the multiplier rows (R10, R34, R58) and the block
# RAM rows (R22, R46, R70, R82). Regions may overlap. Only logic, block RAM and multiplier cells are
# constrained, because an I/O cell held in a region without pads stops the placer.

REGIONS = [
    # unit prefix          x0   y0   x1   y1
    ("band[0].frontend.",   1,   1,  66,  44),
    ("band[1].frontend.",  60,   1, 125,  44),
    ("capture0.",           1,   1,  50,  50),
    ("capture1.",          76,   1, 125,  50),
    ("port0.",              1,   1,  80,  40),
    ("port1.",             46,   1, 125,  40),
    ("back[0].",            1,  20,  68,  88),
    ("back[1].",           58,  20, 125,  88),
    ("feed.",              20,  50, 106,  94),
    ("writer.",            20,  56, 106,  94),
    ("sram.",              30,  60, 125,  94),
    ("fit.",               60,  48, 125,  94),
]

# FLOORPLAN_UNITS (comma-separated prefixes) keeps only those regions
chosen = os.environ.get("FLOORPLAN_UNITS")
if chosen:
    REGIONS = [region for region in REGIONS if region[0] in chosen.split(",")]

PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def fail(text):
    raise RuntimeError("floorplan: " + text)


sites = []
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type in PLACED_TYPES:
        location = ctx.getBelLocation(bel)
        sites.append((bel_type, location.x, location.y))

for index, (prefix, x0, y0, x1, y1) in enumerate(REGIONS):
    region = "unit%d" % index
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    counts = {}
    for item in ctx.cells:
        if item.first.startswith(prefix) and item.second.type in PLACED_TYPES:
            ctx.constrainCellToRegion(item.first, region)
            counts[item.second.type] = counts.get(item.second.type, 0) + 1
    if not counts:
        fail("no cell of %s" % prefix)

    for cell_type, count in sorted(counts.items()):
        capacity = sum(1 for site, x, y in sites if site == cell_type and x0 <= x <= x1 and y0 <= y <= y1)
        if count > capacity:
            fail("%s has %d %s cells and its region only %d sites" % (prefix, count, cell_type, capacity))
        print("floorplan: %-20s X%d/Y%d to X%d/Y%d  %-13s %6d of %6d" % (prefix, x0, y0, x1, y1, cell_type, count, capacity))
