import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

GATE_LENGTH = 0.13
GATE_WIDTH = 1.0
WIRE_WIDTH = 0.2


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, x, y):
    """A transistor gate with a poly contact, Metal1 landing to the east at (x + 1, y)."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + GATE_WIDTH - 0.5)
    box(cell, layout, GATPOLY, x - GATE_LENGTH / 2, y - 0.8, x + GATE_LENGTH / 2, y + 0.8)
    box(cell, layout, GATPOLY, x - GATE_LENGTH / 2, y + 0.8, x + 1.2, y + 1.2)
    box(cell, layout, CONT, x + 0.9, y + 0.92, x + 1.06, y + 1.08)
    box(cell, layout, METAL1, x + 0.8, y + 0.8, x + 1.2, y + 1.2)


def diode(cell, layout, x, y):
    """An n+ diffusion of 1 um2 with a contact, Metal1 landing at its centre."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def via_stack(cell, layout, x, y, top):
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top >= 3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def wire_for_ratio(ratio):
    """Length of a wire that gives the ratio of its area to the gate area."""
    return ratio * GATE_LENGTH * GATE_WIDTH / WIRE_WIDTH


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("samples")

    # BARE GATE
    # Metal1 at about 460 times the gate area and no diode: both decks flag it.
    gate(top, layout, 0, 0)
    length = wire_for_ratio(460)
    box(top, layout, METAL1, 1.0, 0.9, 1.0 + length, 0.9 + WIRE_WIDTH)

    # LATE DIODES
    # Metal2 at about 300 and at about 210 times the gate area, with a diode that
    # only Metal3 joins. The kit's deck counts the diode, the strict copy does
    # not, and it allows the second one (up to 220).
    for y, ratio in ((40, 300), (80, 210)):
        gate(top, layout, 0, y)
        via_stack(top, layout, 1.0, y + 1.0, 3)
        length = wire_for_ratio(ratio)
        box(top, layout, METAL2, 1.0, y + 0.9, 1.0 + length, y + 0.9 + WIRE_WIDTH)
        diode(top, layout, -10, y + 1.0)
        via_stack(top, layout, -10, y + 1.0, 3)
        box(top, layout, METAL3, -10.2, y + 0.8, 1.2, y + 1.2)

    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
