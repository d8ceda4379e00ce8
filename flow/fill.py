# ------------------------------------------------------------------------------
# fill.py    Activ and Metal1 to Metal5 fill in tiles
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
#   -rd keepout=X0,Y0,X1,Y1 (microns, left unfilled)

import pya

# ------------------------------------------------------------------------------
# Rules and patterns (microns)
# ------------------------------------------------------------------------------

SEAL_RING = 75.0
TILE = 200.0

# Activ fill goes only where no cell stands, clear of every cell's outline by
# more than the spacing to NWell, GatPoly and Cont.
ACTIV = {"layer": (1, 22), "width": 3.4, "gap": 1.2}
ACTIV_CLEARANCE = 1.5

# Metal fill keeps 0.42 um from the layer's own metal; a coarse pattern goes
# first and a fine one fills what it leaves.
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
METAL_CLEARANCE = 0.42
METAL_PATTERNS = [{"width": 2.0, "gap": 0.6}, {"width": 1.0, "gap": 0.6}]

# Blocks whose inside is not filled: the SRAMs, pads and their bond pads
UNFILLED_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


# ------------------------------------------------------------------------------
# Areas that take fill
# ------------------------------------------------------------------------------

die = top.bbox()
inside = pya.Region(die.enlarged(-units(SEAL_RING), -units(SEAL_RING)))
x0, y0, x1, y1 = (float(value) for value in keepout.split(","))
reserved = pya.Region(pya.Box(units(x0), units(y0), units(x1), units(y1)))

outlines = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring" or not instance.cell.bbox().width():
        continue
    box = instance.bbox()
    outlines.insert(box)
    if name.startswith(UNFILLED_CELLS):
        blocks.insert(box)
outlines.merge()
blocks.merge()

activ_area = inside - outlines.sized(units(ACTIV_CLEARANCE)) - reserved
metal_area = inside - blocks.sized(units(METAL_CLEARANCE)) - reserved


def pattern_cell(name, layer, width, gap):
    cell = layout.create_cell(name)
    offset = units(gap / 2)
    cell.shapes(layout.layer(*layer)).insert(
        pya.Box(offset, offset, offset + units(width), offset + units(width)))
    return cell.cell_index(), pya.Box(0, 0, units(width + gap), units(width + gap))


def tiles():
    step = units(TILE)
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            yield pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            x += step
        y += step


origin = pya.Point(die.left, die.bottom)

# ------------------------------------------------------------------------------
# Activ
# ------------------------------------------------------------------------------

cell, footprint = pattern_cell("FILL_ACTIV", ACTIV["layer"], ACTIV["width"], ACTIV["gap"])
top.fill_region(activ_area, cell, footprint, origin)
print(f"fill: Activ in {activ_area.area() * dbu * dbu / 1e6:.3f} mm2")

# ------------------------------------------------------------------------------
# Metal1 to Metal5
# ------------------------------------------------------------------------------

for number, name in METALS:
    own = [layout.layer(number, datatype) for datatype in (0, 2)]
    cells = [pattern_cell(f"FILL_{name.upper()}_{index}", (number, 22), pattern["width"], pattern["gap"])
             for index, pattern in enumerate(METAL_PATTERNS)]
    for tile in tiles():
        free = metal_area & pya.Region(tile)
        if free.is_empty():
            continue
        search = tile.enlarged(units(METAL_CLEARANCE), units(METAL_CLEARANCE))
        metal = pya.Region()
        for layer in own:
            metal += pya.Region(top.begin_shapes_rec_overlapping(layer, search))
        free -= metal.sized(units(METAL_CLEARANCE))
        for pattern_index, (cell, footprint) in enumerate(cells):
            if free.is_empty():
                break
            left = pya.Region()
            top.fill_region(free, cell, footprint, origin, left, pya.Vector(), None)
            free = left
    print(f"fill: {name} done")

layout.write(output)
print(f"fill: written to {output}")
