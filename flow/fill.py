import time

import pya

with open(outline) as lines:
    boxes = {name: [float(value) for value in values] for name, *values in (line.split() for line in lines)}

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
micron = round(1 / layout.dbu)


def region(*layers):
    shapes = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += pya.Region(top.begin_shapes_rec(index))
    return shapes


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, 22)).insert(pya.DBox(*box).to_itype(layout.dbu))
    return cell


# everything stays inside the seal ring and out of the keep-out
inside = region((39, 0)).merged().holes().sized(-2 * micron)
keepout = pya.Region(pya.DBox(*boxes["keepout"]).enlarged(1.0, 1.0).to_itype(layout.dbu))
transistors = region((26, 0)).sized(round(1.01 * micron))
placed = []

# Metal1 to Metal5 in 1 um squares, the deck's least fill width, 0.43 um from every wire, pin and earlier
# fill shape. The kit's metal fill keeps 1.5 to 2 um between its squares and left Metal2 at 33% of the die,
# under the global 35%, so it fills TopMetal1 and TopMetal2 alone. The lane bank's wires leave Metal2 and
# Metal3 at 9 to 16% there, and squares on one grid brought them to 23 to 25% of an 800 um window. Without
# a common origin each gap gets the pattern aligned to itself, which adds about a third, and a second pass
# fills what the first one's alignment left. The gaps are the open ground 0.43 um from every wire, each a
# polygon of its own (ground kept only half the spacing from wires joins them into one polygon with
# millions of holes, on which one pass ran for over 20 minutes).
#
# Each gap's own alignment leaves the squares off the 5 nm grid, so each is moved onto it, at most 2.5 nm
# on each axis, which the 0.43 um spacing carries over the rule's 0.42 um. Squares that the fill placed
# in two parts of one gap with their own alignments can still come closer than that, so every square is
# checked against the squares already kept on its layer, and dropped where the two come closer than
# 0.43 um on both axes.
grid = round(0.005 * micron)
space = round(0.43 * micron)
square = micron
bucket = square + space


def keep_apart(holder, kept):
    points = []
    for instance in holder.each_inst():
        array = instance.cell_inst
        rows = array.na if array.is_regular_array() else 1
        columns = array.nb if array.is_regular_array() else 1
        for row in range(rows):
            for column in range(columns):
                shift = array.trans.disp
                if array.is_regular_array():
                    shift = shift + array.a * row + array.b * column
                points.append((round(shift.x / grid) * grid, round(shift.y / grid) * grid))
    holder.clear_insts()
    cell_index = holder_cell[holder.cell_index()]
    count = 0
    dropped = 0
    for x, y in points:
        key_x = x // bucket
        key_y = y // bucket
        clash = False
        for near_x in (key_x - 1, key_x, key_x + 1):
            for near_y in (key_y - 1, key_y, key_y + 1):
                for other_x, other_y in kept.get((near_x, near_y), ()):
                    if abs(other_x - x) < square + space and abs(other_y - y) < square + space:
                        clash = True
        if clash:
            dropped += 1
            continue
        kept.setdefault((key_x, key_y), []).append((x, y))
        holder.insert(pya.CellInstArray(cell_index, pya.Trans(pya.Vector(x, y))))
        count += 1
    return count, dropped


holder_cell = {}
for number in (8, 10, 30, 50, 67):
    cell = fill_cell(f"metal{number}_fill", [(number, (0, 0, 1.0, 1.0))])
    kept = {}
    for round_index in (1, 2):
        started = time.time()
        taken = region((number, 0), (number, 2), (number, 22)).sized(space)
        ground = inside - taken - transistors - keepout
        holder = layout.create_cell(f"metal{number}_fill_pass{round_index}")
        holder_cell[holder.cell_index()] = cell.cell_index()
        holder.fill_region(ground, cell.cell_index(), pya.Box(0, 0, square, square),
                           pya.Vector(square + space, 0), pya.Vector(0, square + space), None)
        count, dropped = keep_apart(holder, kept)
        print(f"fill: {holder.name} {count} squares, {dropped} dropped as too close, {time.time() - started:.0f} s",
              flush=True)
        top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
        placed.append(holder)

# Activ and GatPoly on open ground 1.1 um from every cell, pad and macro, where the bond pads count as
# open since they hold metal alone
metal_only = ("VIA_", "sealring", "bondpad_70x70", "metal")
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(metal_only) and not instance.cell.name.endswith("FILL_CELL"):
        cells.insert(instance.bbox())
ground = inside - cells.sized(round(1.1 * micron)) - keepout

# One 5 um tile holds a 4.2 um Activ square and two GatPoly bars across it, which end 0.4 um beyond it.
# Abutting tiles join the bars into stripes. The kit's own patterns, laid side by side, give too little
# GatPoly for the global 15% on this die, where rows, pads and macros leave about a fifth of it open.
tile = fill_cell("feol_fill", [(1, (0.4, 0.4, 4.6, 4.6)), (5, (0.0, 0.6, 5.0, 2.1)), (5, (0.0, 2.9, 5.0, 4.4))])
top.fill_region(ground, tile.cell_index(), pya.Box(0, 0, 5 * micron, 5 * micron), pya.Vector(5 * micron, 0),
                pya.Vector(0, 5 * micron), pya.Point(0, 0))
placed.append(tile)

# a pattern that found no room would stand as a second top cell
for holder in placed:
    if holder.name.startswith("metal"):
        count = sum(instance.size() for instance in holder.each_inst())
    else:
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == holder.cell_index())
    print(f"fill: {count} {holder.name} cells")
    if count == 0:
        for instance in list(top.each_inst()):
            if instance.cell_index == holder.cell_index():
                instance.delete()
        layout.delete_cell(holder.cell_index())
for cell in list(layout.each_cell()):
    if cell.name.startswith("metal") and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
