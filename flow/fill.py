# Activ and GatPoly fill in the open areas of the chip GDS
# Run as: klayout -n sg13g2 -zz -r flow/fill.py -rd input=GDS -rd output=GDS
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

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
