"""Labels on the net of a flagged gate inside a macro, one per line, traced through the layout itself.

The strict antenna deck flags a gate, and a gate inside one of the kit's SRAMs is reached from the top only through
one of the SRAM's pins. The nearest pin need not be that pin: in run top-tm2-2 the deck flagged a gate at x = 2406.88
um in the delay line's SRAM, 0.1 um from B_ADDR[2]'s pin, but the SRAM's own wiring joins it to B_ADDR[7], 1.4 um
away. This script extracts the connectivity of the layout inside a window (gate poly, contacts, Metal1 to TopMetal1
and their vias), takes the net of the gate poly at the given point, and prints the text labels (datatype 25 on the
metal layers) that lie on that net; the kit's SRAM layouts label their pins there, as A_ADDR<3>. Stops when the
point is on no gate poly.
usage: python3 flow/lib/antenna_pin.py GDS TOPCELL X Y XMIN YMIN XMAX YMAX   (um)
"""

import sys

import klayout.db as db

if len(sys.argv) != 9:
    sys.exit(__doc__)
gds, top = sys.argv[1], sys.argv[2]
x, y, xmin, ymin, xmax, ymax = (float(value) for value in sys.argv[3:])

layout = db.Layout()
layout.read(gds)
dbu = layout.dbu
if not layout.has_cell(top):
    sys.exit(f"antenna_pin: no cell {top} in {gds}")
window = db.Box(round(xmin / dbu), round(ymin / dbu), round(xmax / dbu), round(ymax / dbu))
clip = layout.cell(layout.clip(layout.cell(top).cell_index(), window))

# the conducting stack from gate poly up, as GDS layer numbers of the kit's layer map
stack = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30),
         ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126)]
l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, clip, []))
layers = [l2n.make_layer(layout.layer(number, 0), name) for name, number in stack]
for layer in layers:
    l2n.connect(layer)
for lower, upper in zip(layers, layers[1:]):
    l2n.connect(lower, upper)
labels = []
for (name, number), layer in zip(stack, layers):
    index = layout.find_layer(number, 25)
    if index is not None:
        text = l2n.make_text_layer(index, name + "_text")
        l2n.connect(layer, text)
        labels.append(text)
l2n.extract_netlist()

net = l2n.probe_net(layers[0], db.Point(round(x / dbu), round(y / dbu)))
if net is None:
    sys.exit(f"antenna_pin: no gate poly at {x} {y} um in {gds}")
for text in labels:
    for shape in l2n.shapes_of_net(net, text, True).each():
        print(shape.string.replace("<", "[").replace(">", "]"))
