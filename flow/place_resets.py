# nextpnr-ecp5 pre-place script: fixed sites of the rx reset flops
#
# The receiver's reset flops are locked beside bank 6, next to the inbound
# pins and the receiver, because the placer otherwise puts them wherever
# their other loads pull them, and on some seeds that was the far edge of
# the die. The crossing from ctrl into rx then exceeded one rx period, and
# every rx reset path started there. Each flop gets a slice of its own,
# because flops of one slice share their clock and set/reset.

SITES = {
    "rst_gearing_rx_TRELLIS_FF_Q": "X3/Y62/SLICEA.FF0",
    "rx_reset.stages_TRELLIS_FF_Q": "X3/Y62/SLICEB.FF0",
    "rst_rx_TRELLIS_FF_Q": "X3/Y62/SLICEB.FF1",
    "rst_rx_local_TRELLIS_FF_Q": "X3/Y62/SLICEC.FF0",
}

found = set()
for name, cell in ctx.cells:
    if name in SITES:
        cell.setAttr("BEL", SITES[name])
        found.add(name)

missing = sorted(set(SITES) - found)
if missing:
    raise RuntimeError("place_resets: cells not in the netlist: " + ", ".join(missing))
print("place_resets: %d reset flops locked beside bank 6" % len(found))
