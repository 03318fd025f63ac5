# Three gates for the antenna check
#
# klayout -b -r tests/cases/antenna/probe_gds.py -rd gds_out=GDS

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")


def draw(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# A transistor with a gate of 1.0 x 0.2 um, its poly taken out to a
# contact under a Metal1 plate of plate x plate um
def gate_with_plate(x, plate):
    draw(ACTIV, x, 0.0, x + 2.0, 1.0)
    draw(GATPOLY, x + 0.9, -0.3, x + 1.1, 1.6)
    draw(GATPOLY, x + 0.8, 1.6, x + 1.2, 2.0)
    draw(CONT, x + 0.92, 1.72, x + 1.08, 1.88)
    draw(METAL1, x + 0.5, 1.5, x + 0.5 + plate, 1.5 + plate)


# A 1 x 1 um n+ diode whose Metal1 reaches the plate only through Metal2
def diode_over_metal2(x, plate):
    draw(ACTIV, x + plate + 5.0, 0.0, x + plate + 6.0, 1.0)
    draw(CONT, x + plate + 5.42, 0.42, x + plate + 5.58, 0.58)
    draw(METAL1, x + plate + 5.2, 0.2, x + plate + 5.8, 0.8)
    draw(VIA1, x + plate + 5.4, 0.4, x + plate + 5.6, 0.6)
    draw(VIA1, x + plate, 1.9, x + plate + 0.2, 2.1)
    draw(METAL2, x + plate - 0.1, 0.3, x + plate + 5.7, 2.2)


# 10 x 10 um over 0.2 um2 is a ratio of 500, and 5 x 5 um one of 125.
# The kit's deck flags only the first gate, because it credits the second
# gate's diode although only Metal2 joins it. The strict copy flags both.
gate_with_plate(0.0, 10.0)
gate_with_plate(40.0, 10.0)
diode_over_metal2(40.0, 10.0)
gate_with_plate(80.0, 5.0)

layout.write(gds_out)
