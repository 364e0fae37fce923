import argparse
import csv
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="pinout of the pad ring, read from a routed database")
parser.add_argument("database")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def side_of(point):
    x, y = point
    distances = {"west": x - die.xMin() / micron, "east": die.xMax() / micron - x,
                 "south": y - die.yMin() / micron, "north": die.yMax() / micron - y}
    return min(distances, key=distances.get)


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# pad cells, each with the bond pad that the floorplan placed in front of it
rows = []
for pad in block.getInsts():
    master = pad.getMaster()
    if not master.isPad() or master.getType() == "PAD_SPACER":
        continue
    bond = block.findInst(f"{pad.getName()}_bond")
    if bond is None:
        sys.exit(f"handoff_pinout: pad {pad.getName()} has no bond pad")
    net = bond.findITerm("pad").getNet()
    bterms = list(net.getBTerms()) if net is not None else []
    if len(bterms) != 1:
        sys.exit(f"handoff_pinout: the bond pad of {pad.getName()} reaches {len(bterms)} ports")
    pad_pin = pad.findITerm("pad")
    if pad_pin is not None and pad_pin.getNet() != net:
        sys.exit(f"handoff_pinout: pad {pad.getName()} and its bond pad are on different nets")
    bterm = bterms[0]
    supply = bterm.getSigType() in ("POWER", "GROUND")
    rows.append({"name": bterm.getName(), "direction": bterm.getSigType().lower() if supply else bterm.getIoType().lower(),
                 "pad": pad.getName(), "cell": master.getName(),
                 "pad_centre": centre(pad), "bond_centre": centre(bond)})

# order along each side as the specification lists it, and one number around the ring, anticlockwise
# from the southwest corner
along = {"west": lambda row: row["bond_centre"][1], "east": lambda row: row["bond_centre"][1],
         "south": lambda row: row["bond_centre"][0], "north": lambda row: row["bond_centre"][0]}
ring = [("south", False), ("east", False), ("north", True), ("west", True)]
number = 0
ordered = []
for side, reverse in ring:
    pads = sorted((row for row in rows if side_of(row["bond_centre"]) == side), key=along[side])
    for order, row in enumerate(pads, 1):
        row.update(side=side, order=order)
    for row in reversed(pads) if reverse else pads:
        number += 1
        row["number"] = number
        ordered.append(row)
if len(ordered) != len(rows):
    sys.exit("handoff_pinout: a pad lies on no side")

fields = ["number", "side", "order", "name", "direction", "pad", "cell", "pad_x", "pad_y", "bond_x", "bond_y"]
with open(arguments.csv, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(fields)
    for row in ordered:
        writer.writerow([row["number"], row["side"], row["order"], row["name"], row["direction"], row["pad"],
                         row["cell"], *map(microns, row["pad_centre"]), *map(microns, row["bond_centre"])])

headings = ["Pad", "Side", "Order", "Port or supply", "Direction", "Pad instance", "Pad cell",
            "Pad centre (um)", "Bond pad centre (um)"]
lines = [
    "PSYNC pinout",
    "============",
    "",
    "This table is generated from the final database by scripts/handoff_pinout.py, which `make handoff`",
    "runs and compares with this file. Pads are numbered anticlockwise around the ring from the southwest",
    "corner. The order along a side runs from south to north on the west and east sides and from west to",
    "east on the south and north sides. Centres are in um from the lower left corner of the die",
    f"({microns(die.dx() / micron)} um square, seal ring included).",
    "",
    ".. csv-table::",
    "   :header: " + ", ".join(f'"{heading}"' for heading in headings),
    "",
]
for row in ordered:
    cells = [row["number"], row["side"], row["order"], row["name"], row["direction"], row["pad"], row["cell"],
             ", ".join(map(microns, row["pad_centre"])), ", ".join(map(microns, row["bond_centre"]))]
    lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
with open(arguments.rst, "w") as file:
    file.write("\n".join(lines) + "\n")

print(f"handoff_pinout: {len(ordered)} pads")
