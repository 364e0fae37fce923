import argparse
import csv
import subprocess
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser(description="picture of the static IR drop that sign-off computed")
parser.add_argument("ir", help="sign-off's ir folder, holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("outline", help="outline.txt of the final stage")
parser.add_argument("image")
parser.add_argument("--tile", type=float, default=20.0, help="tile side in um")
parser.add_argument("--net", choices=("VDD", "VSS"), help="one rail alone, instead of the worse of the two")
arguments = parser.parse_args()

supply = 1.2
ir = Path(arguments.ir)
worst = {}
for net in [arguments.net] if arguments.net else ["VDD", "VSS"]:
    path = ir / f"{net}.voltage.csv"
    if not path.exists():
        raise SystemExit(f"ir_map: {path} is missing")
    with open(path) as file:
        for row in csv.DictReader(file):
            drop = supply - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
            tile = (int(float(row["X location"]) // arguments.tile), int(float(row["Y location"]) // arguments.tile))
            worst[tile] = max(worst.get(tile, 0.0), drop)
if not worst:
    raise SystemExit("ir_map: no voltages read")

# six levels, each a sixth of the worst drop
peak = max(worst.values())
boxes = Path(tempfile.mkstemp(suffix=".txt")[1])
die = next(line.split()[1:] for line in Path(arguments.outline).read_text().splitlines() if line.startswith("die"))
with open(boxes, "w") as file:
    size = round(arguments.tile * 1000)
    for (x, y), drop in sorted(worst.items()):
        level = min(5, int(drop / peak * 6))
        print(f"level{level} {x * size} {y * size} {(x + 1) * size} {(y + 1) * size}", file=file)
    print("die " + " ".join(str(round(float(value) * 1000)) for value in die), file=file)

picture = Path(__file__).resolve().parent.parent / "flow" / "map_picture.py"
subprocess.run(["klayout", "-b", "-r", str(picture), "-rd", f"boxes={boxes}", "-rd", f"image={arguments.image}"], check=True)
boxes.unlink()
print(f"ir_map: worst drop {peak * 1000:.1f} mV ({peak / supply * 100:.2f}% of {supply} V) over {len(worst)} tiles of {arguments.tile:g} um")
