# Copy of a chip GDS with one standard cell moved by 10 um, which the mask comparison must reject
# Run as: klayout -b -r tests/cases/moved_cell.py -rd input=GDS -rd output=GDS
import pya

SHIFT_UM = 10.0
# Filler, decap, antenna and tie cells are passed over
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
centre = top.dbbox().center()

# Logic cell nearest the die centre
candidates = [instance for instance in top.each_inst()
              if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(SKIPPED)
              and not instance.is_regular_array()]
if not candidates:
    raise RuntimeError(f"{input} has no standard cell instance in {top.name}")
moved = min(candidates, key=lambda instance: (instance.dbbox().center().distance(centre), instance.dbbox().left,
                                              instance.dbbox().bottom))
origin = moved.dcplx_trans.disp
moved.transform(pya.DTrans(pya.DVector(SHIFT_UM, 0.0)))
print(f"moved {moved.cell.name} at ({origin.x:.2f}, {origin.y:.2f}) by {SHIFT_UM:.0f} um in x")

layout.write(output)
