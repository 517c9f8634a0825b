# Each engine is kept in a region beside its SRAM bank, so that its issue
# stage, in-flight table and decision stay compact. Coordinates are tiles.
regions = {"engine0": (14, 2, 62, 44), "engine1": (84, 20, 125, 70)}

for unit, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(unit, x0, y0, x1, y1)

for name, cell in ctx.cells:
    unit = name.split(".")[0]
    if unit in regions:
        ctx.constrainCellToRegion(name, unit)
