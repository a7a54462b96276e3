"""Small made-up layouts for the faults test of scripts/layout_rules.py.

Run as: klayout -b -rd out=FOLDER -r scripts/layout_rules_cases.py

Writes good.gds, which keeps every rule that the check measures (each gap at its least allowed value), and one
damaged copy for each rule, in which one shape is moved or drawn so that exactly that rule breaks:

    tip_side.gds    M2 line end 24 nm from the side of a wide M2 shape (S.2, 25 nm)
    tip_tip.gds     two M3 line ends 30 nm apart on one track (S.4, 31 nm)
    m8_short.gds    an M8 stub end 42 nm from an M8 strap (S.2, 43 nm)
    v8_outside.gds  a V8 cut standing 16 nm out of its M9 strap (V8.AUX.1)
    kit_gap.gds     a gap of 20 nm between M1 line ends inside a standard cell only, which the check lists and
                    does not count, so this copy must pass
"""

import os

import pya

DBU = 0.00025


def nm(value):
    return int(round(value / 1000.0 / DBU))


def box(shapes, x0, y0, x1, y1):
    shapes.insert(pya.Box(nm(x0), nm(y0), nm(x1), nm(y1)))


def write(name, damage=None):
    layout = pya.Layout()
    layout.dbu = DBU
    layer = {name: layout.layer(number, 0) for name, number in
             (("M1", 19), ("V1", 21), ("M2", 20), ("M3", 30), ("M8", 80), ("V8", 85), ("M9", 90))}
    top = layout.create_cell("lappet_rules_case")

    # A standard cell with two M1 line ends 31 nm apart, placed twice.
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    box(cell.shapes(layer["M1"]), 0, 0, 18, 200)
    box(cell.shapes(layer["M1"]), 0, 231 if damage != "kit_gap" else 220, 18, 400)
    for x in (0, 1000):
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(nm(x), 0)))

    # A via cell from M1 to M2 with its cut inside both metals.
    via12 = layout.create_cell("VIA12")
    box(via12.shapes(layer["V1"]), -9, -9, 9, 9)
    box(via12.shapes(layer["M1"]), -9, -14, 9, 14)
    box(via12.shapes(layer["M2"]), -14, -9, 14, 9)
    top.insert(pya.CellInstArray(via12.cell_index(), pya.Trans(nm(9), nm(100))))

    m2 = top.shapes(layer["M2"])
    # M2 line on one track, its end 31 nm from the next line's end (S.4 at its value).
    box(m2, -5, 91, 600, 109)
    box(m2, 631, 91, 1200, 109)
    # A wide M2 shape whose side faces a line end 25 nm away (S.2 at its value).
    box(m2, 2000, 0, 2200, 400)
    box(m2, 1500, 191, 1975 if damage != "tip_side" else 1976, 209)

    m3 = top.shapes(layer["M3"])
    box(m3, 3000, 0, 3018, 500)
    box(m3, 3000, 531 if damage != "tip_tip" else 530, 3018, 1000)

    # M8 strap with a stub whose end is 43 nm from it, and an M9 strap over the strap with a V8 array.
    m8 = top.shapes(layer["M8"])
    box(m8, 0, 5000, 8000, 6600)
    box(m8, 4000, 6643 if damage != "m8_short" else 6642, 4060, 8000)
    m9 = top.shapes(layer["M9"])
    box(m9, 1000, 4000, 2600, 9000)
    v8 = layout.create_cell("VIA89")
    box(v8.shapes(layer["V8"]), -20, -20, 20, 20)
    box(v8.shapes(layer["M8"]), -40, -20, 40, 20)
    box(v8.shapes(layer["M9"]), -20, -40, 20, 40)
    for x in (1100, 1800, 2500):
        top.insert(pya.CellInstArray(v8.cell_index(), pya.Trans(nm(x), nm(5800))))
    if damage == "v8_outside":
        # A via on the last 8 nm of the M9 strap, its M9 as narrow as that overlap and its cut of full size.
        sliver = layout.create_cell("VIA89_SLIVER")
        box(sliver.shapes(layer["V8"]), -20, -20, 20, 20)
        box(sliver.shapes(layer["M8"]), -20, -20, 20, 20)
        box(sliver.shapes(layer["M9"]), -4, -20, 4, 20)
        top.insert(pya.CellInstArray(sliver.cell_index(), pya.Trans(nm(2596), nm(6000))))

    layout.write(os.path.join(out, f"{name}.gds"))


os.makedirs(out, exist_ok=True)
write("good")
for fault in ("tip_side", "tip_tip", "m8_short", "v8_outside", "kit_gap"):
    write(fault, fault)
