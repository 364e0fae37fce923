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
transistors = region((26, 0)).sized(1 * micron)
placed = []

# Metal1 to Metal5 in 1 um squares, 0.43 um from each other and from every wire, pin and fill shape, then
# 0.5 um squares and 0.3 x 1.5 um bars along the routing direction in the gaps between wires that the
# large squares miss. The kit's metal fill keeps 1.5 to 2 um between its squares and left Metal2 at 33%
# of the die, under the global 35%, so it fills TopMetal1 and TopMetal2 alone. The lane bank's wires leave
# Metal2 and Metal3 at 9 to 16% there, and squares on one grid brought them to 23 to 25% of an 800 um
# window. Without a common origin, each gap gets the pattern aligned to itself, which adds about a third.
# The gaps are the open ground 0.43 um from every wire and earlier fill shape, each a polygon of its own
# whose neighbours lie at least a spaced wire away. Each gap's own alignment leaves the pattern off the
# 5 nm grid, so every fill instance is moved onto it, which shifts it by at most 2.5 nm on each axis; the
# spacing of 0.43 um carries that move over the rule's 0.42 um. (Ground kept only half the spacing from
# wires joins the gaps into one polygon with millions of holes, on which one pass ran for over 20
# minutes.)
grid = round(0.005 * micron)
space = 0.43


def snap(holder):
    # one call per instance that rewrites the cell's instance list at once: setting each instance's
    # transformation in place re-sorts the list every time, and did not end within 40 minutes on the chip
    arrays = []
    for instance in holder.each_inst():
        array = instance.cell_inst.dup()
        shift = array.trans.disp
        array.trans = pya.Trans(pya.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid))
        arrays.append(array)
    holder.clear_insts()
    for array in arrays:
        holder.insert(array)
    return len(arrays)


horizontal = (8, 30, 67)
for number in (8, 10, 30, 50, 67):
    bar = (1.5, 0.3) if number in horizontal else (0.3, 1.5)
    for width, height in ((1.0, 1.0), (0.5, 0.5), bar):
        taken = region((number, 0), (number, 2), (number, 22)).sized(round(space * micron))
        ground = inside - taken - transistors - keepout
        name = f"metal{number}_fill_{round(width * 10)}x{round(height * 10)}"
        cell = fill_cell(name, [(number, (0, 0, width, height))])
        holder = layout.create_cell(f"{name}_array")
        footprint = pya.Box(0, 0, round(width * micron), round(height * micron))
        holder.fill_region(ground, cell.cell_index(), footprint, pya.Vector(round((width + space) * micron), 0),
                           pya.Vector(0, round((height + space) * micron)), None)
        started = time.time()
        moved = snap(holder)
        print(f"fill: {name} {moved} instances on the 5 nm grid in {time.time() - started:.0f} s", flush=True)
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
    if holder.name.endswith("_array"):
        count = sum(instance.size() for instance in holder.each_inst())
    else:
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == holder.cell_index())
    print(f"fill: {count} {holder.name} cells")
    if count == 0:
        layout.delete_cell(holder.cell_index())
for cell in list(layout.each_cell()):
    if cell.name.startswith("metal") and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
