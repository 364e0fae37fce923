import sys

import klayout.db as db

# Nothing below TopMetal1 may stand in the process monitor's keep-out, fill included. The vias up to
# TopVia1 are held too, since each one needs metal below TopMetal1.
layers = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
          30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1"}
keepout_side = 300.0

gds, outline = sys.argv[1:3]
with open(outline) as lines:
    boxes = {name: [float(value) for value in values] for name, *values in (line.split() for line in lines)}
keepout_box = db.DBox(*boxes["keepout"])
if abs(keepout_box.width() - keepout_side) > 0.01 or abs(keepout_box.height() - keepout_side) > 0.01:
    sys.exit(f"FAIL keep-out: {keepout_box} is not {keepout_side:.0f} um square")

layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    sys.exit(f"FAIL keep-out: {len(layout.top_cells())} top cells in {gds}")
top = layout.top_cell()
area = db.Region(keepout_box.to_itype(layout.dbu))

failed = False
checked = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in layers:
        continue
    checked += 1
    inside = db.Region(top.begin_shapes_rec_overlapping(index, keepout_box.to_itype(layout.dbu))) & area
    labels = db.Texts(top.begin_shapes_rec_overlapping(index, keepout_box.to_itype(layout.dbu))).interacting(area)
    if not inside.is_empty() or not labels.is_empty():
        failed = True
        first = inside.bbox() if not inside.is_empty() else labels.bbox()
        print(f"FAIL keep-out: {layers[info.layer]} {info.layer}/{info.datatype} has {inside.count()} shapes "
              f"and {labels.count()} labels inside, within {first.to_dtype(layout.dbu)}")

if checked == 0:
    sys.exit(f"FAIL keep-out: none of the held layers is in {gds}")
if failed:
    sys.exit(1)
print(f"keep-out clear: {checked} layers of {top.name} hold no shape inside {keepout_box}")
