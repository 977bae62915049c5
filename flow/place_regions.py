# nextpnr-ecp5 pre-place script: a region for each engine
#
# Each engine with its queue manager is held to a quarter of the die, grown
# on its inner sides so that neighbouring regions share columns 54 to 72 and
# rows 40 to 54. An engine then fills about 62% of its region's logic cells
# instead of 87% of a plain quarter, which leaves the legaliser room for the
# cells of the other units that the global placement puts there. Each region
# holds at least two of the four block RAM rows (58 to 90 block RAMs for the
# 46 of an engine). Without regions the placer split two engines into parts
# across the others, and their loop nets then crossed the die. The units
# outside the engines are left free.

REGIONS = {
    0: (0, 0, 72, 54),
    1: (54, 0, 126, 54),
    2: (0, 40, 72, 95),
    3: (54, 40, 126, 95),
}

counts = {}
for engine, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion("engine%d" % engine, x0, y0, x1, y1)
    counts[engine] = 0

for name, cell in ctx.cells:
    if not name.startswith("engines["):
        continue
    engine = int(name[len("engines["):name.index("]")])
    ctx.constrainCellToRegion(name, "engine%d" % engine)
    counts[engine] += 1

for engine, count in counts.items():
    if count == 0:
        raise RuntimeError("place_regions: no cells of engine %d in the netlist" % engine)
print("place_regions: " + ", ".join("engine %d %d cells" % item for item in sorted(counts.items())))
