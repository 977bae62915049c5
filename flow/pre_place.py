# nextpnr-ecp5 pre-place script: the reset sites, then the engine regions
#
# nextpnr runs only the last --pre-place script of its command line, so the
# two scripts are run from this one. Paths are from the top of the checkout.

for script in ("flow/place_resets.py", "flow/place_regions.py"):
    with open(script) as handle:
        exec(compile(handle.read(), script, "exec"))
