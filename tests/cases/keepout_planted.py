import sys

import klayout.db as db

# a copy of the filled GDS with a Metal3 wire in the keep-out's middle and an Activ fill cell in its corner
source, outline, target = sys.argv[1:4]
with open(outline) as lines:
    boxes = {name: [float(value) for value in values] for name, *values in (line.split() for line in lines)}
keepout = db.DBox(*boxes["keepout"])

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
centre = keepout.center()
top.shapes(layout.layer(30, 0)).insert(db.DBox(centre.x - 20.0, centre.y - 0.1, centre.x + 20.0, centre.y + 0.1))

planted = layout.create_cell("planted_activ_fill")
planted.shapes(layout.layer(1, 22)).insert(db.DBox(0, 0, 3.4, 3.4))
top.insert(db.DCellInstArray(planted.cell_index(), db.DTrans(keepout.left + 1.0, keepout.bottom + 1.0)))

layout.write(target)
