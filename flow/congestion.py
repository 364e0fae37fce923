import math
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

root = os.environ["ROOT"]
build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/global_route.odb")
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("congestion: the database holds no global routing grid")
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = [block.getTech().findLayer(f"Metal{level}") for level in range(2, 6)]

# gcell edges, the last gcell reaching the die's edge
xs = list(grid.getGridX()) + [die.xMax()]
ys = list(grid.getGridY()) + [die.yMax()]
cells = [(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)]
capacity = {layer.getName(): {cell: grid.getCapacity(layer, *cell) for cell in cells} for layer in layers}
usage = {layer.getName(): {cell: grid.getUsage(layer, *cell) for cell in cells} for layer in layers}

# The router books its layer adjustments as usage in every gcell. They are taken off both sides here,
# from the settings in routing.tcl, while blockages still count as used tracks.
adjustment = {}
settings = Path(root, "flow", "routing.tcl").read_text()
for first, last, value in re.findall(r"set_global_routing_layer_adjustment Metal(\d)(?:-Metal(\d))? ([\d.]+)", settings):
    for level in range(int(first), int(last or first) + 1):
        adjustment[f"Metal{level}"] = float(value)
for name in capacity:
    for cell in cells:
        reserved = capacity[name][cell] - math.floor(capacity[name][cell] * (1 - adjustment.get(name, 0.0)))
        capacity[name][cell] -= reserved
        usage[name][cell] = max(usage[name][cell] - reserved, 0)


def region_lines(title, x0, y0, x1, y1):
    inside = [(i, j) for i, j in cells if xs[i] < x1 and xs[i + 1] > x0 and ys[j] < y1 and ys[j + 1] > y0]
    lines = [f"{title}: ({x0 / micron:.1f}, {y0 / micron:.1f}) to ({x1 / micron:.1f}, {y1 / micron:.1f}) um, "
             f"{len(inside)} gcells, tracks left after the layer adjustments"]
    for name in capacity:
        total = sum(capacity[name][cell] for cell in inside)
        used = sum(usage[name][cell] for cell in inside)
        over = [cell for cell in inside if usage[name][cell] > capacity[name][cell]]
        peak = max((usage[name][cell] / capacity[name][cell] for cell in inside if capacity[name][cell]), default=0.0)
        average = 100 * used / total if total else 0.0
        lines.append(f"  {name:7} usage {average:5.1f}% of {total:7.0f} tracks, peak gcell {100 * peak:5.1f}%, "
                     f"{len(over)} gcells over capacity")
    return lines


# the south gap between core and pad row, and its part in front of the energy block
pad_top = max(inst.getBBox().yMax() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("sg13g2_IOPad") and inst.getOrient() == "R0")
energy_west = min(inst.getBBox().xMin() for inst in block.getInsts()
                  if inst.getMaster().isBlock() and "u_egy_ram" in inst.getName())
report = []
report += region_lines("core", core.xMin(), core.yMin(), core.xMax(), core.yMax())
report += region_lines("south gap between core and pads", core.xMin(), pad_top, core.xMax(), core.yMin())
report += region_lines("south gap in front of the energy block", energy_west, pad_top, core.xMax(), core.yMin())
with open(f"{build}/congestion.txt", "w") as text:
    text.write("\n".join(report) + "\n")
print("\n".join(report))

# each gcell's usage over Metal2 to Metal5 as a share of their tracks, in steps of the picture's scale,
# with gcells blocked on every layer apart
steps = [0.25, 0.5, 0.75, 0.9, 1.0]
with open(f"{build}/congestion_boxes.txt", "w") as boxes:
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    boxes.write(f"core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for cell in cells:
        total = sum(capacity[name][cell] for name in capacity)
        used = sum(usage[name][cell] for name in capacity)
        if used == 0:
            continue
        kind = "blocked" if used == total else f"level{sum(used > step * total for step in steps)}"
        i, j = cell
        boxes.write(f"{kind} {xs[i]} {ys[j]} {xs[i + 1]} {ys[j + 1]}\n")
