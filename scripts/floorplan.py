# nextpnr-ecp5 pre-place script: regions for cells that the placer puts far from the pins they serve.

# The MAC's transmit buffer EBRs sit in the top EBR row under the RGMII transmit pins (X87 to X98, Y0), because
# the EBR's 4.3 ns clock-to-output leaves under 4 ns to reach the next register.
ctx.createRectangularRegion("rgmii_tx_buffer", 76, 16, 112, 28)

for name, cell in ctx.cells:
    if name.startswith("mac.tx_buffer_ebr"):
        ctx.constrainCellToRegion(name, "rgmii_tx_buffer")
        print("floorplan: %s in rgmii_tx_buffer" % name)
