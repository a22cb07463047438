# each PLL beside the pins it serves: the oscillator pin (W2) feeds the lower-left PLL directly and the
# USB clock pin (A2) the upper-left one, the transmit PLL sits by banks 2 and 3 and the SDRAM PLL by
# banks 0 and 1. The sites are set before packing, because the packer places the clock buffers (DCCA)
# next to each PLL, and a PLL moved after that reaches its buffer over general routing.
PLLS = {
    "clocks.core_pll.pll": "X2/Y94/EHXPLL_LL",
    "clocks.usb_pll.pll": "X1/Y4/EHXPLL_UL",
    "clocks.tx_pll.pll": "X124/Y94/EHXPLL_LR",
    "clocks.sdram_pll.pll": "X125/Y4/EHXPLL_UR",
}

# the bel iterator of this nextpnr build has no __iter__, so it only works in a plain for loop
sites = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "EHXPLLL":
        sites.add(str(bel))
for name, site in PLLS.items():
    if name not in ctx.cells:
        raise RuntimeError(f"plls: {name} is not in the netlist")
    if str(ctx.cells[name].type) != "EHXPLLL":
        raise RuntimeError(f"plls: {name} is a {ctx.cells[name].type}, not an EHXPLLL")
    if site not in sites:
        raise RuntimeError(f"plls: {site} is not a PLL site of this device")
    ctx.cells[name].setAttr("BEL", site)
    print(f"plls: {name} at {site}")
