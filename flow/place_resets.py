# nextpnr-ecp5 pre-place script: fixed sites of the rx reset flops
#
# The receiver's reset flops are locked beside bank 6, next to the inbound
# pins and the receiver, because the placer otherwise puts them wherever
# their other loads pull them, and on some seeds that was the far edge of
# the die. The crossing from ctrl into rx then exceeded one rx period, and
# every rx reset path started there. The ctrl-domain copy of the rx soft
# reset is locked there as well, because the register block drives it from
# the far edge. The two synchronizer stages share a slice, because they
# share their clock and set. The other flops get a tile each: with three
# groups in one tile, the placer added cells that broke the tile's clock
# and set/reset sharing, and nextpnr stopped at its check after placement.

SITES = {
    "rst_gearing_rx_TRELLIS_FF_Q": "X3/Y60/SLICEA.FF0",
    "soft_reset_rx_local_TRELLIS_FF_Q": "X3/Y59/SLICEA.FF0",
    "rx_reset.stages_TRELLIS_FF_Q": "X3/Y62/SLICEA.FF0",
    "rst_rx_TRELLIS_FF_Q": "X3/Y62/SLICEA.FF1",
    "rst_rx_local_TRELLIS_FF_Q": "X3/Y64/SLICEA.FF0",
}

# Some rows hold block RAM or clock taps and have no slices (Y58 beside the
# bank is one), and a lock to a missing site aborts the placer without a
# message, so every site is checked first.
slice_tiles = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        slice_tiles.add((location.x, location.y))

for name, site in SITES.items():
    x, y = (int(part[1:]) for part in site.split("/")[:2])
    if (x, y) not in slice_tiles:
        raise RuntimeError("place_resets: no slice at %s for %s" % (site, name))

found = set()
for name, cell in ctx.cells:
    if name in SITES:
        cell.setAttr("BEL", SITES[name])
        found.add(name)

missing = sorted(set(SITES) - found)
if missing:
    raise RuntimeError("place_resets: cells not in the netlist: " + ", ".join(missing))
print("place_resets: %d reset flops locked beside bank 6" % len(found))
