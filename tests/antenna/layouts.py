"""Small layouts for the strict antenna check's self-test: one gate, a long Metal2 wire and a diode joined at different layers."""
import sys

import klayout.db as db

# Layers of the kit (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    """Gate of 0.5 um2 with a Metal2 wire of 150 um2 (ratio 300 on Metal2).

    diode: none, metal1 (joined to the gate's Metal1) or metal3 (joined
    through Metal3 only, so that the Metal2 wire stays apart from it below Metal3).
    """
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")

    # Gate: poly across active, its contact outside the active
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.75, -0.5, 1.25, 3.0)
    box(top, layout, CONT, 0.92, 2.42, 1.08, 2.58)
    box(top, layout, METAL1, 0.6, 2.2, 1.4, 2.8)
    box(top, layout, VIA1, 0.905, 2.405, 1.095, 2.595)

    # Metal2 wire of 0.5 x 300 um from the gate's via
    box(top, layout, METAL2, 0.75, 2.25, 300.75, 2.75)

    if diode == "metal1":
        # Diffusion of 4 um2 with a contact, joined on Metal1
        box(top, layout, ACTIV, -10.0, 1.5, -8.0, 3.5)
        box(top, layout, CONT, -9.08, 2.42, -8.92, 2.58)
        box(top, layout, METAL1, -9.3, 2.2, 1.4, 2.8)
    elif diode == "metal3":
        # The same diffusion, on Metal1 and Metal2 islands of its own, joined
        # to the wire's far end through Metal3
        box(top, layout, ACTIV, -10.0, 1.5, -8.0, 3.5)
        box(top, layout, CONT, -9.08, 2.42, -8.92, 2.58)
        box(top, layout, METAL1, -9.3, 2.2, -8.7, 2.8)
        box(top, layout, VIA1, -9.095, 2.405, -8.905, 2.595)
        box(top, layout, METAL2, -9.3, 2.2, -8.7, 20.0)
        box(top, layout, VIA2, -9.095, 19.405, -8.905, 19.595)
        box(top, layout, METAL3, -9.3, 19.2, 300.7, 19.8)
        box(top, layout, METAL2, 300.2, 2.25, 300.75, 19.8)
        box(top, layout, VIA2, 300.405, 19.405, 300.595, 19.595)
    elif diode != "none":
        raise ValueError(diode)

    layout.write(path)


if __name__ == "__main__":
    write(sys.argv[1], sys.argv[2])
