# One transistor gate on a long Metal1 wire with no diode, which the antenna check must report
# Run as: klayout -b -r tests/cases/antenna_long_gate.py -rd output=GDS
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_gate")


def draw(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# Gate of 0.13 um by 0.6 um, which is 0.078 um2
draw(1, 0.0, 0.0, 0.6, 0.6)
draw(5, 0.235, -0.18, 0.365, 1.0)

# Poly landing with its contact
draw(5, 0.12, 1.0, 0.48, 1.36)
draw(6, 0.22, 1.1, 0.38, 1.26)

# Metal1 of 0.3 um by 300 um, about 90 um2 or 1150 times the gate
draw(8, 0.15, 1.03, 0.45, 1.33)
draw(8, 0.15, 1.03, 300.15, 1.33)

layout.write(output)
