"""Writes a layout of three inverters whose inputs carry the same Metal4 plate: one with no diode, one
with a diode that only Metal5 joins, and one with a diode joined on Metal2. The GDS antenna check must
fail the first two and pass the third."""

import os
import sys

import klayout.db as db

target = sys.argv[1]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(kit)
top = layout.create_cell("antenna_planted")
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")

metal = {name: layout.layer(number, 0) for name, number in
         [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]}
via = {name: layout.layer(number, 0) for name, number in
       [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)]}


def um(value):
    return int(round(value * 1000))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


def stack(x, y, upper):
    """vias from Metal1 at (x, y) up to the named metal, with a pad on each metal between"""
    names = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    for lower, higher, cut in zip(names, names[1:], ["Via1", "Via2", "Via3", "Via4"]):
        box(via[cut], x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(metal[higher], x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if higher == upper:
            return


# inverter input pin A and diode pin A, in cell coordinates
inverter_pin = (0.4675, 1.685)
diode_pin = (0.505, 1.9)

for index, kind in enumerate(["bare", "high_diode", "low_diode"]):
    x0 = 40.0 * index
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(x0), 0)))
    pin_x, pin_y = x0 + inverter_pin[0], inverter_pin[1]

    # 240 um2 of Metal4 on a gate of 0.24 um2
    stack(pin_x, pin_y, "Metal4")
    box(metal["Metal4"], pin_x - 1.0, pin_y - 0.2, pin_x + 1.0, pin_y + 120.0)

    if kind == "high_diode":
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(x0 + 10.0), 0)))
        stack(x0 + 10.0 + diode_pin[0], diode_pin[1], "Metal5")
        box(via["Via4"], pin_x - 0.095, pin_y + 100.0 - 0.095, pin_x + 0.095, pin_y + 100.0 + 0.095)
        box(metal["Metal5"], pin_x - 0.2, pin_y + 100.0 - 0.2, pin_x + 0.2, pin_y + 100.0 + 0.2)
        box(metal["Metal5"], pin_x - 0.2, diode_pin[1] - 0.2, pin_x + 0.2, pin_y + 100.2)
        box(metal["Metal5"], pin_x - 0.2, diode_pin[1] - 0.2, x0 + 10.0 + diode_pin[0] + 0.2, diode_pin[1] + 0.2)
    elif kind == "low_diode":
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(x0 + 10.0), 0)))
        stack(x0 + 10.0 + diode_pin[0], diode_pin[1], "Metal2")
        box(metal["Metal2"], pin_x - 0.2, pin_y - 0.2, x0 + 10.0 + diode_pin[0] + 0.2, pin_y + 0.2)
        box(metal["Metal2"], x0 + 10.0 + diode_pin[0] - 0.2, diode_pin[1] - 0.2, x0 + 10.0 + diode_pin[0] + 0.2, pin_y + 0.2)

    top.shapes(layout.layer(63, 0)).insert(db.Text(kind, db.Trans(um(x0), um(-2.0))))

# only the top cell and what it uses
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if not top.called_cells().__contains__(cell.cell_index()):
            cell.delete()
layout.write(target)
print(f"antenna_planted: {target}")
