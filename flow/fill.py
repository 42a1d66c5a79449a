# Activ and GatPoly fill in the open areas of the chip GDS
# Run as: klayout -n sg13g2 -zz -r flow/fill.py -rd input=GDS -rd output=GDS [-rd metal1=yes]
#
# The kit's Activ and GatPoly fill works over the whole flat chip and takes far too long at this size.
# Every row of the core holds cells or filler cells, so we fill only where no instance stands: the band
# between the pad ring and the seal ring, and the monitor keep-out.
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
UNIT = 10.0
# Clearance from every instance: the larger of the kit's Activ fill distances to wells and blocks
INSTANCE_CLEARANCE = 1.5

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Open area: inside the seal ring, clear of every instance
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes().sized(-um(INSTANCE_CLEARANCE))
# Vias, the seal ring and the metal fill cells are instances too, but hold no device layers.
taken = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "FILL_CELL" in name or name.startswith("sealring"):
        continue
    taken.insert(instance.bbox())
taken.merge()
open_area = inside - taken.sized(um(INSTANCE_CLEARANCE))

# Fill unit of 10 x 10 um: two Activ squares below, four GatPoly bars above. The kit's own pattern
# leaves the global GatPoly density short of its 15% here, since only the open area takes fill, so the
# unit packs both layers at the kit's smallest spacings (1.0 um between Activ fill, 0.8 um between
# GatPoly fill and 1.1 um from GatPoly to Activ).
unit = layout.create_cell("bahia_roc_fill_activ_gatpoly")
for x in (0.0, 5.0):
    unit.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(um(x), 0, um(x + 4.0), um(3.8)))
    for y in (4.9, 7.3):
        unit.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(um(x), um(y), um(x + 4.2), um(y + 1.6)))

unit_box = pya.Box(0, 0, um(UNIT), um(UNIT))
top.fill_region(open_area, unit.cell_index(), unit_box, pya.Point(0, 0))
print(f"FILL Activ and GatPoly units in {open_area.area() * dbu * dbu / 1e6:.3f} mm2 of open area")

# Metal fill in the core
# The kit's metal fill uses shapes of 5 x 2 um, which find little room between the wires of the
# standard-cell area, so 800 um windows there stayed near 20% on Metal2 to Metal5 against the 25% that
# MFil.h asks for. In each 100 um tile of the core under 33%, the fill is the space that keeps 0.42 um
# (MFil.c) from metal, also from metal just across the tile's edge, cut into 3 um squares 0.45 um apart
# and opened to 1 um (MFil.a1). Pieces under 1 um2, and pieces that still break the width or the
# 0.42 um spacing between fills (MFil.b), are dropped. SRAMs and pad cells take none, since their
# edges must meet only the router's wires. Tiles with the layer's nofill marker, or already at 33%, are
# left alone, so that the global density stays well under 60%.
# With metal1=yes Metal1 takes the same fill: where the placement leaves many filler cells, which hold
# no Metal1 between their rails, an 800 um window of the core can stay under 25% of Metal1 (M1Fil.h).
# Metal1 fill also keeps 1 um from TRANS (M1Fil.d).
METAL_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
try:
    FILL_METAL1 = metal1 == "yes"
except NameError:
    FILL_METAL1 = False
if FILL_METAL1:
    METAL_LAYERS = {"Metal1": 8, **METAL_LAYERS}
TRANS = (26, 0)
TRANS_CLEARANCE = 1.0
TILE = 100.0
TILE_TARGET = 0.33
SQUARE = 3.0
GAP = 0.45
FILL_SPACE = 0.42
METAL_CLEARANCE = 0.42
NARROWEST = 1.0
SMALLEST = 1.0
REACH = 2.0



# A stepped piece can be narrower than 1 um across the diagonal between two inner corners, which the
# kit's filler width rule counts and a plain width check passes (one such piece on Metal3 broke
# M3Fil.a1). Each piece that is not a rectangle is replaced by the largest rectangle inside it that is
# at least 1 um wide both ways, so every fill shape is a rectangle.
def rectangles(pieces):
    kept = pya.Region()
    for piece in pieces.each():
        if piece.is_box():
            kept.insert(piece.bbox())
            continue
        best = None
        for part in piece.decompose_trapezoids(0):
            box = part.bbox()
            if not part.is_box() or box.width() < um(NARROWEST) or box.height() < um(NARROWEST):
                continue
            if best is None or box.area() > best.area():
                best = box
        if best is not None:
            kept.insert(best)
    return kept


core = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        core.insert(instance.bbox())
core_box = core.bbox()

macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        macros.insert(instance.bbox())
macros = macros.sized(um(1.0))

for name, number in METAL_LAYERS.items():
    taken_layers = [layout.layer(number, datatype) for datatype in (0, 2, 22)]
    nofill = layout.layer(number, 23)
    target = layout.layer(number, 22)
    added = 0.0
    x = core_box.left
    while x < core_box.right:
        y = core_box.bottom
        while y < core_box.top:
            tile = pya.Box(x, y, min(x + um(TILE), core_box.right), min(y + um(TILE), core_box.top))
            y += um(TILE)
            if not pya.Region(top.begin_shapes_rec_overlapping(nofill, tile)).is_empty():
                continue
            reach = tile.enlarged(um(REACH), um(REACH))
            metal = pya.Region()
            for index in taken_layers:
                metal += pya.Region(top.begin_shapes_rec_overlapping(index, reach))
            metal.merge()
            if (metal & pya.Region(tile)).area() >= TILE_TARGET * tile.area():
                continue
            squares = pya.Region()
            pitch = um(SQUARE + GAP)
            for left in range(tile.left, tile.right - um(SQUARE) + 1, pitch):
                for bottom in range(tile.bottom, tile.top - um(SQUARE) + 1, pitch):
                    squares.insert(pya.Box(left, bottom, left + um(SQUARE), bottom + um(SQUARE)))
            free = squares - metal.sized(um(METAL_CLEARANCE)) - macros
            if number == 8:
                trans = pya.Region(top.begin_shapes_rec_overlapping(layout.layer(*TRANS), reach))
                free -= trans.sized(um(TRANS_CLEARANCE))
            fill = free.sized(-um(NARROWEST / 2)).sized(um(NARROWEST / 2))
            fill = fill.with_area(um(SMALLEST) * um(1.0), None, False)
            faults = fill.space_check(um(FILL_SPACE)).polygons() + fill.width_check(um(NARROWEST)).polygons()
            fill = rectangles(fill.not_interacting(faults))
            top.shapes(target).insert(fill)
            added += fill.area()
        x += um(TILE)
    print(f"FILL {name}: {added * dbu * dbu / 1e6:.3f} mm2 in the core")

# Every fill shape of the core must be a rectangle of at least 1 um each way
for name, number in METAL_LAYERS.items():
    for shape in top.shapes(layout.layer(number, 22)).each():
        box = shape.bbox()
        if not shape.polygon.is_box() or box.width() < um(NARROWEST) or box.height() < um(NARROWEST):
            raise RuntimeError(f"FILL {name}: shape {shape.polygon} is not a rectangle of {NARROWEST} um or more")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
