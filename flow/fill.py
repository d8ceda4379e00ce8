# ------------------------------------------------------------------------------
# fill.py    Activ, GatPoly and metal fill in tiles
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
# more than the spacing to NWell, GatPoly and Cont. The chip is short of
# GatPoly too (13.8% against 15%), so a GatPoly fill bar crosses each Activ
# square with the end cap of 0.2 um that the rules ask of it.
ACTIV = {"layer": (1, 22), "width": 3.4, "gap": 1.2}
ACTIV_CLEARANCE = 1.5
GATPOLY = {"layer": (5, 22), "height": 2.0, "end_cap": 0.2}

# Metal fill takes every free part at least 1 um wide and 0.42 um from the
# layer's own metal, cut by 0.42 um gaps into pieces of at most 4.58 um, as a
# filler may be no wider than 5 um, and keeps 1 um from TRANS. Squares on a
# grid left the centre's 800 um windows under 25% on Metal2 and Metal3. The
# pieces shrink where a tile would pass half metal, to stay clear of the
# upper limits (60% over the chip, 75% in a window).
METAL_TARGET = 0.5
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
METAL_CLEARANCE = 0.43
METAL_WIDTH = 1.0
FILL_SPACE = 0.42
METAL_PIECE = 4.57
METAL_PITCH = 5.0
TRANS_CLEARANCE = 1.0
TRANS = (26, 0)
GRID = 0.005
CORNER_CELL = "sg13g2_Corner"
NO_METAL_FILL = (160, 0)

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

# The pad ring's corner cells draw their metal at 45 degrees, which the
# clearance cut does not hold to the spacing rule, so they take no metal fill.
outlines = pya.Region()
corners = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring" or not instance.cell.bbox().width():
        continue
    outlines.insert(instance.bbox())
    if name == CORNER_CELL:
        corners.insert(instance.bbox())
outlines.merge()

activ_area = inside - outlines.sized(units(ACTIV_CLEARANCE)) - reserved
trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
unfilled = pya.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
metal_area = (inside - trans.sized(units(TRANS_CLEARANCE)) - unfilled - reserved
              - corners.sized(units(TRANS_CLEARANCE)))


def pattern_cell(name, layer, width, gap):
    cell = layout.create_cell(name)
    offset = units(gap / 2)
    cell.shapes(layout.layer(*layer)).insert(
        pya.Box(offset, offset, offset + units(width), offset + units(width)))
    return cell, pya.Box(0, 0, units(width + gap), units(width + gap))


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
# Activ and GatPoly
# ------------------------------------------------------------------------------

cell, footprint = pattern_cell("FILL_ACTIV", ACTIV["layer"], ACTIV["width"], ACTIV["gap"])
square = cell.bbox()
bar_bottom = square.center().y - units(GATPOLY["height"] / 2)
cell.shapes(layout.layer(*GATPOLY["layer"])).insert(pya.Box(
    square.left - units(GATPOLY["end_cap"]), bar_bottom,
    square.right + units(GATPOLY["end_cap"]), bar_bottom + units(GATPOLY["height"])))
top.fill_region(activ_area, cell.cell_index(), footprint, origin)
print(f"fill: Activ in {activ_area.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)

# ------------------------------------------------------------------------------
# Metal1 to Metal5
# ------------------------------------------------------------------------------

def pieces(tile, piece):
    grid = pya.Region()
    pitch = units(METAL_PITCH)
    y = tile.bottom - (tile.bottom - die.bottom) % pitch
    while y < tile.top:
        x = tile.left - (tile.left - die.left) % pitch
        while x < tile.right:
            grid.insert(pya.Box(x, y, x + units(piece), y + units(piece)))
            x += pitch
        y += pitch
    return grid


# The cut follows the wires' own coordinates, some of which lie off the 5 nm
# drawing grid, so the pieces are snapped to it; the clearance has 10 nm to
# spare for that.
def cut(free, tile, piece):
    fill = (free & pieces(tile, piece)).sized(-half_width).sized(half_width)
    return fill.snapped(units(GRID), units(GRID))


# Largest rectangle of at least the filler width inside a Manhattan polygon,
# over the grid that its own vertices span, those of its holes included.
def largest_rectangle(polygon):
    points = list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        points += list(polygon.each_point_hole(hole))
    xs = sorted({point.x for point in points})
    ys = sorted({point.y for point in points})
    inside = [[polygon.inside(pya.Point((xs[i] + xs[i + 1]) // 2, (ys[j] + ys[j + 1]) // 2))
               for i in range(len(xs) - 1)] for j in range(len(ys) - 1)]
    least = units(METAL_WIDTH)
    best, best_area = None, 0
    for bottom in range(len(ys) - 1):
        covered = [True] * (len(xs) - 1)
        for top_row in range(bottom, len(ys) - 1):
            covered = [a and b for a, b in zip(covered, inside[top_row])]
            height = ys[top_row + 1] - ys[bottom]
            if height < least:
                continue
            start = None
            for i, full in enumerate(covered + [False]):
                if full and start is None:
                    start = i
                elif not full and start is not None:
                    width = xs[i] - xs[start]
                    if width >= least and width * height > best_area:
                        best = pya.Box(xs[start], ys[bottom], xs[i], ys[top_row + 1])
                        best_area = width * height
                    start = None
    return best


def rule_breakers(fill):
    fill.min_coherence = True
    markers = fill.width_check(units(METAL_WIDTH), False, pya.Region.Euclidian).edges()
    markers += fill.space_check(units(FILL_SPACE), False, pya.Region.Euclidian).edges()
    return fill.interacting(markers)


# The opening can join two free parts of a piece where their corners overlap,
# which leaves a neck under the filler width, or leave two parts closer than
# the filler space at a corner. The kit's full deck checks both, so each such
# polygon is cut back to its largest rectangle, and one that still breaks a
# rule is dropped.
def clean(fill, name):
    bad = rule_breakers(fill)
    if bad.is_empty():
        return fill
    rectangles = pya.Region()
    for polygon in bad.each():
        box = largest_rectangle(polygon)
        if box is not None:
            rectangles.insert(box)
    fill = (fill - bad) + rectangles
    still = rule_breakers(fill)
    fill -= still
    if not rule_breakers(fill).is_empty():
        raise RuntimeError(f"fill: {name} still breaks the filler width or space")
    print(f"fill: {name} {bad.count()} pieces cut back, {still.count()} dropped", flush=True)
    return fill


half_width = units(METAL_WIDTH / 2)
for number, name in METALS:
    own = [layout.layer(number, datatype) for datatype in (0, 2, 23)]
    fill_layer = layout.layer(number, 22)
    layer_fill = pya.Region()
    for tile in tiles():
        free = metal_area & pya.Region(tile)
        if free.is_empty():
            continue
        search = tile.enlarged(units(METAL_CLEARANCE), units(METAL_CLEARANCE))
        metal = pya.Region()
        for layer in own:
            metal += pya.Region(top.begin_shapes_rec_overlapping(layer, search))
        free -= metal.sized(units(METAL_CLEARANCE))
        free = free.sized(-half_width).sized(half_width)
        fill = cut(free, tile, METAL_PIECE)
        tile_area = tile.area()
        room = METAL_TARGET * tile_area - (metal & pya.Region(tile)).area()
        if fill.area() > max(room, 0):
            scale = max(room, 0) / fill.area()
            fill = cut(free, tile, max(METAL_WIDTH, METAL_PIECE * scale ** 0.5))
        layer_fill += fill
    top.shapes(fill_layer).insert(clean(layer_fill, name))
    print(f"fill: {name} done", flush=True)

layout.write(output)
print(f"fill: written to {output}")
