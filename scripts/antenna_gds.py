"""Antenna check on the GDS, with the metal and gates inside the macros, on a stricter copy of the kit's
antenna deck in which a diode, or a driver's diffusion, counts for a layer only once the metal up to that
layer joins it to the gate. Fails on every gate that the deck marks, the cumulative metal ratio at 200."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="psync_chip")
parser.add_argument("--work", required=True)
parser.add_argument("--def", dest="def_file", help="the layout's DEF, to name the cell of each gate")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

limit = 200.0
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
decks = os.path.join(kit, "libs.tech/klayout/tech/drc/rule_decks")
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"antenna_gds: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


# the stricter deck, written from the kit's own at run time
with open(os.path.join(decks, "antenna.drc")) as source:
    deck = source.read()
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]
for old, new in edits:
    if deck.count(old) != 1:
        fail(f"the kit's antenna deck has {deck.count(old)} copies of {old!r}, not one")
    deck = deck.replace(old, new)
deck, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", deck, flags=re.M)
if count != 1:
    fail(f"the kit's antenna deck sets script_dir {count} times, not once")
strict = os.path.join(args.work, "strict.drc")
with open(strict, "w") as target:
    target.write(deck)

report = os.path.join(args.work, "antenna.lyrdb")
log = os.path.join(args.work, "antenna.log")
if os.path.exists(report):
    os.remove(report)
with open(log, "w") as output:
    run = subprocess.run(["klayout", "-b", "-r", strict, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                          "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                         stdout=output, stderr=subprocess.STDOUT)
with open(log) as output:
    text = output.read()
if run.returncode != 0:
    fail(f"klayout ended with {run.returncode}, see {log}")
if "Executing rule Ant.i" not in text or not os.path.exists(report):
    fail(f"the deck did not reach its last rule, see {log}")

# one entry for each gate net: the markers of one net share their ratios
root = ElementTree.parse(report).getroot()
categories = [category.find("name").text for category in root.find("categories")]
if not any(name.startswith("Ant.b_Metal") for name in categories):
    fail(f"no cumulative metal rule in {report}")
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ratios = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
nets = {}
for item in root.find("items"):
    category = item.find("category").text.strip("'")
    polygon = None
    values = {}
    for value in item.find("values"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith(("polygon: ", "box: ")):
            points = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
            polygon = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    if polygon is None:
        fail(f"a marker of {category} has no shape")
    key = tuple((name, round(number, 6)) for name, number in sorted(values.items()) if name.endswith("_ratio"))
    entry = nets.setdefault(key, {"categories": set(), "gates": set(), "values": values})
    entry["categories"].add(category)
    entry["gates"].add(polygon)

# the placed cell around each net's first gate
cells = {}
if args.def_file:
    sizes = {}
    lefs = [os.path.join(kit, "libs.ref", name) for name in
            ["sg13g2_stdcell/lef/sg13g2_stdcell.lef", "sg13g2_io/lef/sg13g2_io.lef"]]
    lefs += [os.path.join(kit, "libs.ref/sg13g2_sram/lef", name) for name in
             os.listdir(os.path.join(kit, "libs.ref/sg13g2_sram/lef"))]
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    for lef in lefs:
        if not os.path.exists(lef):
            continue
        with open(lef) as lines:
            macro = None
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    with open(args.def_file) as lines:
        text = lines.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)


def cell_at(box):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for name, (master, x1, y1, x2, y2) in cells.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"{name} ({master})"
    return "no placed cell"


for entry in nets.values():
    total = 0.0
    entry["worst"] = 0.0
    entry["first"] = None
    for layer, name in zip(layers, ratios):
        total += entry["values"].get(name, 0.0)
        if total >= limit and entry["first"] is None:
            entry["first"] = layer
        entry["worst"] = max(entry["worst"], total)

for entry in sorted(nets.values(), key=lambda entry: -entry["worst"]):
    gate = min(entry["gates"])
    where = f"gate at ({gate[0]:.2f}, {gate[1]:.2f}), {cell_at(gate) if cells else 'cells not named'}"
    rules = ", ".join(sorted(entry["categories"]))
    if entry["first"]:
        print(f"FAIL antenna: {where}: {entry['worst']:.1f} from {entry['first']} on (limit {limit:.0f}), "
              f"{len(entry['gates'])} gates, {rules}")
    else:
        print(f"FAIL antenna: {where}: {rules}")

print(f"antenna_gds: {len(nets)} gate nets marked in {args.gds}")
if nets:
    print("ANTENNA FAIL")
    sys.exit(1)
print("ANTENNA PASS")
